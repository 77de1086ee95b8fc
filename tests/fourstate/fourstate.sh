#!/bin/bash
set -euo pipefail
variant=$1
rtl_dir=$2
work=$3
shift 3
bench=tests/fourstate/bfe_fourstate_tb.sv
models=tests/fourstate/fourstate_models.v
mkdir -p "$work"
rm -f "$work/bench.vvp" "$work/sim.log"

# Source list of the top, taken from the copy of rtl/ under test
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1)
    for f in json.load(open("designs/bfe_top.json"))["files"]))' "$rtl_dir")
for file in $files; do
    test -f "$file" || { echo "missing source $file"; exit 1; }
done

# RTL as written, or the Yosys model of it with the same cells and macros
case $variant in
rtl)
    sources=$files
    defines=
    ;;
model)
    yosys -q -l "$work/yosys.log" -p "read_verilog -lib -sv $models; \
        read_slang --top bfe_top --ignore-assertions --no-implicit-memories $files; \
        hierarchy -check -top bfe_top; proc; opt_clean; write_verilog -noattr $work/bfe_top_model.v" \
        > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; exit 1; }
    sources="$rtl_dir/bfe_pkg.sv $work/bfe_top_model.v"
    defines=-DFOURSTATE_MODEL
    ;;
*)
    echo "unknown variant $variant"
    exit 1
    ;;
esac

# Icarus lists every always_comb with a constant select as a sorry, which changes only its sensitivity.
iverilog -g2012 $defines -o "$work/bench.vvp" -s bfe_fourstate_tb $models $sources $bench \
    > "$work/iverilog.log" 2>&1 || { grep -v 'sorry: constant selects' "$work/iverilog.log" | tail -20; exit 1; }

timeout 300 vvp -n "$work/bench.vvp" "$@" > "$work/sim.log" 2>&1 || true
grep -E '^(FOURSTATE|note|control|data|results|clock)' "$work/sim.log" || true
grep -q '^FOURSTATE PASS' "$work/sim.log" && ! grep -q '^FOURSTATE FAIL' "$work/sim.log"
