#!/usr/bin/env python3
import re
import sys

netlist, chains, chain, out = sys.argv[1:5]

# The last flop of the chain, as the stitch report names it
last = None
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == chain:
            last = fields[-1].replace("\\", "")
if last is None:
    sys.exit(f"no chain {chain} in {chains}")

# Its scan input is tied low, which cuts the chain one stage before scan_out
text = open(netlist).read()
pattern = re.compile(r"(SDFH\w+ \\" + re.escape(last) + r" \s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"found {count} instances named {last}")
open(out, "w").write(text)
print(f"chain {chain} cut at {last}")
