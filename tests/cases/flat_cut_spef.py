#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as file:
    lines = file.readlines()

# The cut falls on a net boundary, so the file still parses and only the annotation count can catch it.
starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET")]
if len(starts) < 2:
    sys.exit(f"{source} has too few nets to cut")
kept = len(starts) // 2

with open(target, "w") as file:
    file.writelines(lines[:starts[kept]])
print(f"{target} keeps {kept} of the {len(starts)} nets of {source}")
