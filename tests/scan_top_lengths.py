#!/usr/bin/env python3
import re
import sys

stitch_log, part_lengths, lengths_out, table_out = sys.argv[1:5]
chains = 16

part = [int(line) for line in open(part_lengths) if line.strip()]
if len(part) != 8:
    sys.exit(f"{part_lengths} holds {len(part)} partition chains, not 8")

# TOP FLOPS PER CHAIN
top = {}
pattern = re.compile(r"^chain\s+(\d+):\s+(\d+) top flops after u_part(\d+)/scan_out\[(\d+)\]")
for line in open(stitch_log):
    match = pattern.match(line)
    if not match:
        continue
    chain, flops, partition, exit_chain = map(int, match.groups())
    if chain in top:
        sys.exit(f"chain {chain} is stitched twice in {stitch_log}")
    if (partition, exit_chain) != (chain // 2, 4 * (chain % 2) + 3):
        sys.exit(f"chain {chain} leaves u_part{partition}/scan_out[{exit_chain}], "
                 f"expected u_part{chain // 2}/scan_out[{4 * (chain % 2) + 3}]")
    top[chain] = flops
missing = sorted(set(range(chains)) - set(top))
if missing:
    sys.exit(f"{stitch_log} has no stitch for chains {missing}")

# LENGTHS
# Top chain 2p+h runs through partition chains 4h to 4h+3 of partition p, then through its top flops.
with open(lengths_out, "w") as lengths, open(table_out, "w") as table:
    table.write("chain  partition  part_chains  part_flops  top_flops  flops\n")
    for chain in range(chains):
        half = chain % 2
        inside = sum(part[4 * half:4 * half + 4])
        total = inside + top[chain]
        lengths.write(f"{total}\n")
        table.write(f"{chain:<5}  u_part{chain // 2:<4}  {4 * half}-{4 * half + 3:<9}  "
                    f"{inside:<10}  {top[chain]:<9}  {total}\n")
