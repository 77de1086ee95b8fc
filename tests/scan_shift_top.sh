#!/bin/bash
set -euo pipefail
top_netlist=$1
part_netlist=$2
lengths=$3
work=$4
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work"

# FLOP COUNT
flop='^\s*SDFHx[0-9]_ASAP7_75t_\w+ '
top_flops=$(grep -cE "$flop" "$top_netlist")
part_flops=$(grep -cE "$flop" "$part_netlist")
partitions=$(grep -cE '^\s*bfe_part ' "$top_netlist")
flops=$((top_flops + partitions * part_flops))
chained=$(awk '{ total += $1 } END { print total }' "$lengths")
echo "netlists hold $top_flops + $partitions x $part_flops = $flops scan flops, the chains hold $chained"
if [ "$flops" -ne "$chained" ]; then
    echo "SCAN FAIL"
    exit 1
fi

# NETLISTS
# The kit ships RVT models only, and the other flavours share their function. Fillers and taps have no
# ports, and the top's 3.7 million of them are dropped to keep the simulator small.
for level in top part; do
    source=$top_netlist
    [ $level = part ] && source=$part_netlist
    sed -E -e '/^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_\w+ \S+ \(\);$/d' \
        -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$work/$level.v"
done

# SIMULATION
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_top_tb tests/scan_shift_top_tb.sv tests/scan_cells.v \
    $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $cells/empty.v \
    "$work/part.v" "$work/top.v"
vvp -n "$work/shift.vvp" +lengths="$lengths" | tee "$work/shift.log"
grep -q '^SCAN PASS' "$work/shift.log"
