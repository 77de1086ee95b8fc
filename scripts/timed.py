#!/usr/bin/env python3
import os
import resource
import subprocess
import sys
import time

STAGE_LOG = os.environ.get("STAGE_LOG", "build/stages.tsv")
MACHINE_LOG = os.path.join(os.path.dirname(STAGE_LOG) or ".", "machine.txt")


# Wall times differ between machines of one kind, so the log names the one that it ran on.
def write_machine():
    model = "unknown"
    with open("/proc/cpuinfo") as handle:
        for line in handle:
            if line.startswith("model name"):
                model = line.split(":", 1)[1].strip()
                break
    with open("/proc/meminfo") as handle:
        memory_kb = next(int(line.split()[1]) for line in handle if line.startswith("MemTotal"))
    with open(MACHINE_LOG, "w") as handle:
        handle.write("cpu\t%s\ncores\t%d\nmemory_gb\t%.1f\n" % (model, os.cpu_count(), memory_kb / 1024 / 1024))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: timed.py TARGET COMMAND [ARGUMENT ...]")
    target, command = sys.argv[1], sys.argv[2:]

    started = time.time()
    result = subprocess.run(command).returncode
    wall = time.time() - started

    # The largest resident set among the command and every process it waited for, in kB on Linux
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    os.makedirs(os.path.dirname(STAGE_LOG) or ".", exist_ok=True)
    new_log = not os.path.exists(STAGE_LOG)
    if not os.path.exists(MACHINE_LOG):
        write_machine()
    with open(STAGE_LOG, "a") as handle:
        if new_log:
            handle.write("started\ttarget\tcommand\twall_s\tpeak_mb\texit\n")
        handle.write("%s\t%s\t%s\t%.0f\t%.0f\t%d\n" % (
            time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(started)), target,
            " ".join(command)[:160],
            wall, peak_mb, result))
    sys.exit(result)


if __name__ == "__main__":
    main()
