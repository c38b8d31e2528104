#!/usr/bin/env bash
set -euo pipefail

top=$1
dir=$2
databases=$3
reports=$4
threads=${NUM_THREADS:-4}
mkdir -p "$dir"
start=$(date +%s)

# one netlist per level, the level under test first
netlists=()
for entry in $databases; do
    level=${entry%%=*}
    db=${entry#*=}
    test -f "$db" || { echo "scan database $db is missing"; exit 1; }
    if ! SCAN_DB=$db OUTPUT_NETLIST=$dir/$level.v openroad -no_init -no_splash -threads "$threads" -exit \
        tests/scan/write_netlist.tcl > "$dir/netlist_$level.log" 2>&1; then
        tail -n 20 "$dir/netlist_$level.log"
        echo "netlist of $level not written from $db"
        exit 1
    fi
    netlists+=("$dir/$level.v")
done

chains=()
for report in $reports; do
    test -f "${report%@*}" || { echo "chain report ${report%@*} is missing"; exit 1; }
    chains+=(--chains "$report")
done
python3 tests/scan/scan_bench.py --netlist "${netlists[0]}" --top "$top" --output-dir "$dir" "${chains[@]}"

if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_tb -Mdir "$dir/obj" -o ../scan_tb -I"$dir" \
    "$CELL_MODELS" $SIM_MODELS "${netlists[@]}" tests/scan/scan_tb.sv > "$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log" || tail -n 20 "$dir/build.log"
    echo "scan bench of $top did not build, see $dir/build.log"
    exit 1
fi

code=0
"$dir/scan_tb" > "$dir/run.log" 2>&1 || code=$?
grep -e '^FAIL' -e '^scan shift' -e '%Error' -e '%Fatal' "$dir/run.log" | head -n 40 || true
if [ $code -ne 0 ] || ! grep -q '^scan shift: .* all match' "$dir/run.log"; then
    echo "scan shift of $top failed, see $dir/run.log"
    exit 1
fi
echo "scan shift of $top passed in $(( $(date +%s) - start )) s"
