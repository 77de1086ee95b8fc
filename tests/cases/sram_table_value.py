#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first clock-to-output delay of the read data is 10 ps slower, and nothing else changes.
start = text.find("cell_rise(")
match = re.compile(r'values\s*\(\s*\\?\s*"([0-9.]+)').search(text, start) if start >= 0 else None
if match is None:
    sys.exit(f"{source} has no cell_rise table")
value = float(match[1])
changed = f"{value + 0.010:.3f}"
text = text[:match.start(1)] + changed + text[match.end(1):]

open(target, "w").write(text)
print(f"{target}: the first cell_rise value is {changed} ns in place of {match[1]} ns")
