#!/usr/bin/env bash
set -euo pipefail

top=$1
dir=$2
shift 2
sources=("$@")
mkdir -p "$dir"
start=$(date +%s)

for file in "${sources[@]}"; do
    test -f "$file" || { echo "source $file is missing"; exit 1; }
done

# ports of the elaborated level
if ! yosys -q -l "$dir/ports.log" -p "read_slang ${sources[*]} --top $top; tee -q -o $dir/ports.txt portlist -m $top" > /dev/null 2>&1; then
    tail -n 20 "$dir/ports.log"
    echo "$top does not elaborate"
    exit 1
fi
python3 tests/xprop/xprop_bench.py --ports "$dir/ports.txt" --top "$top" --output-dir "$dir"

if ! iverilog -g2012 -s xprop_tb -I "$dir" -o "$dir/xprop_tb.vvp" "${sources[@]}" tests/xprop/xprop_tb.sv > "$dir/build.log" 2>&1; then
    grep -i -m 20 error "$dir/build.log" || tail -n 20 "$dir/build.log"
    echo "xprop bench of $top did not build, see $dir/build.log"
    exit 1
fi

code=0
vvp -n "$dir/xprop_tb.vvp" > "$dir/run.log" 2>&1 || code=$?
grep -e '^FAIL' -e '^xprop' -e 'FATAL' -e 'ERROR' "$dir/run.log" | head -n 50 || true
if [ $code -ne 0 ] || ! grep -q '^xprop: .* none unknown' "$dir/run.log"; then
    echo "xprop of $top failed, see $dir/run.log"
    exit 1
fi
echo "xprop of $top passed in $(( $(date +%s) - start )) s"
