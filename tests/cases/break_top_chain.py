#!/usr/bin/env python3
import re
import sys

netlist, chain, out = sys.argv[1:4]

# The stitch names the link from the partition's last chain to the first top flop scan_link_<chain>. Tying
# that flop's scan input low cuts the chain where it leaves the partition.
link = f"scan_link_{int(chain)}"
text = open(netlist).read()
pattern = re.compile(r"(SDFH\w+ (\S+) \s*\((?:[^;])*?\.SI\()" + link + r"(\))", re.S)
flops = [match.group(2) for match in pattern.finditer(text)]
if len(flops) != 1:
    sys.exit(f"{len(flops)} scan flops read {link}")
text = pattern.sub(r"\g<1>1'b0\g<3>", text)
open(out, "w").write(text)
print(f"chain {chain} cut at {flops[0]}")
