#!/usr/bin/env python3
import os
import resource
import subprocess
import sys
import time

STAGE_LOG = os.environ.get("STAGE_LOG", "build/stages.tsv")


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
