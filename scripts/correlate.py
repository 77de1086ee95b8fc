"""Holds the flow's parasitic estimates against extraction, from the files of scripts/correlate.tcl.

    correlate.py REFERENCE LABEL=PREFIX [LABEL=PREFIX ...]

REFERENCE is the label of the extracted database. Endpoints are matched by name, so a stage whose netlist
differs is compared on the endpoints that both have.
"""
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = ENDPOINT.match(line)
            if not match:
                continue
            name, slack = match.group(1), float(match.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit(f"{path}: no endpoint read")
    return slacks


PARTITION = re.compile(r"^u_part\d+$")


def read_clocks(path):
    arrivals = {}
    partitions = {}
    with open(path) as handle:
        for line in handle:
            pin, slow, fast = line.split("\t")
            name = pin.rsplit("/", 1)[0]
            (partitions if PARTITION.match(name) else arrivals)[name] = (float(slow), float(fast))
    if not arrivals:
        raise SystemExit(f"{path}: no clock arrival read")
    return arrivals, partitions


def read_ports(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except FileNotFoundError:
        return set()


def summary(values):
    if not values:
        return "none"
    ranked = sorted(values)
    return (f"mean {statistics.mean(values):+7.1f}  median {ranked[len(ranked) // 2]:+7.1f}  "
            f"p90 {ranked[int(0.9 * (len(ranked) - 1))]:+7.1f}  min {min(values):+7.1f}  max {max(values):+7.1f}  "
            f"within 10 ps {sum(abs(value) <= 10.0 for value in values):3d} of {len(values)}")


def main():
    reference = sys.argv[1]
    stages = dict(argument.split("=", 1) for argument in sys.argv[2:])
    if reference not in stages:
        raise SystemExit(f"{reference} is not among the stages")
    data = {label: {"setup": read_slacks(prefix + ".setup.txt"), "hold": read_slacks(prefix + ".hold.txt"),
                    "clock": read_clocks(prefix + ".clock.tsv")[0],
                    "partitions": read_clocks(prefix + ".clock.tsv")[1], "ports": read_ports(prefix + ".ports.txt")}
            for label, prefix in stages.items()}
    base = data[reference]

    # WORST ENDPOINTS
    for check, count in (("setup", 100), ("hold", 100)):
        worst = sorted(base[check], key=base[check].get)[:count]
        print(f"{check}: {count} worst endpoints of {reference}, from {base[check][worst[0]]:+.1f} to "
              f"{base[check][worst[-1]]:+.1f} ps")
        for label, stage in data.items():
            if label == reference:
                continue
            deltas = [stage[check][name] - base[check][name] for name in worst if name in stage[check]]
            print(f"  {label:<14} estimate less extraction: {summary(deltas)}")
        # Partition inputs depend on the partition clock spine, so they are also shown apart.
        for group, inside in (("top endpoints", False), ("partition inputs", True)):
            names = [name for name in sorted(base[check], key=base[check].get)
                     if bool(PARTITION.match(name.split("/")[0])) == inside][:200]
            if not names:
                continue
            print(f"  {count * 2} worst {group}, from {base[check][names[0]]:+.1f} ps")
            for label, stage in data.items():
                if label == reference:
                    continue
                deltas = [stage[check][name] - base[check][name] for name in names if name in stage[check]]
                print(f"    {label:<12} estimate less extraction: {summary(deltas)}")
        for label, stage in data.items():
            values = sorted(stage[check].values())
            print(f"  {label:<14} worst {values[0]:+7.1f} ps, endpoints below 0: {sum(v < 0 for v in values)}")

    # CLOCK ARRIVALS
    ports = base["ports"]
    print("clock: port registers against the mean of all registers (ps)")
    for label, stage in data.items():
        for index, corner in ((0, "SS"), (1, "FF")):
            arrivals = {name: times[index] for name, times in stage["clock"].items()}
            mean = statistics.mean(arrivals.values())
            offsets = [arrivals[name] - mean for name in ports if name in arrivals]
            if not offsets:
                print(f"  {label:<14} {corner} mean {mean:6.1f}, no port register")
                continue
            print(f"  {label:<14} {corner} mean {mean:6.1f}  port offset mean {statistics.mean(offsets):+6.1f}  "
                  f"min {min(offsets):+6.1f}  max {max(offsets):+6.1f}  beyond 47.05: "
                  f"{sum(abs(offset) > 47.05 for offset in offsets)} of {len(offsets)}")
        if label == reference:
            continue
        for index, corner in ((0, "SS"), (1, "FF")):
            deltas = [stage["clock"][name][index] - base["clock"][name][index]
                      for name in base["clock"] if name in stage["clock"]]
            port_deltas = [stage["clock"][name][index] - base["clock"][name][index]
                           for name in ports if name in stage["clock"] and name in base["clock"]]
            print(f"  {label:<14} {corner} arrival less extraction, all registers: {summary(deltas)}")
            print(f"  {label:<14} {corner} arrival less extraction, port registers: {summary(port_deltas)}")
            part_deltas = [stage["partitions"][name][index] - base["partitions"][name][index]
                           for name in base["partitions"] if name in stage["partitions"]]
            if part_deltas:
                print(f"  {label:<14} {corner} arrival less extraction, partition clock pins: {summary(part_deltas)}")


if __name__ == "__main__":
    main()
