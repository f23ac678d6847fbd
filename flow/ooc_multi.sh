#!/usr/bin/env bash
# Usage: flow/ooc_multi.sh <top module> <output folder> "<clock>=<MHz> ..." <verilog files...>
set -euo pipefail
top=$1; out=$2; clocks=$3; shift 3
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -Irtl $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat"

# nextpnr's --freq sets one target for every clock, so each clock gets its own here
: > "$out/clocks.py"
lowest=
for pair in $clocks; do
    echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> "$out/clocks.py"
    if [ -z "$lowest" ] || [ "${pair#*=}" -lt "$lowest" ]; then lowest=${pair#*=}; fi
done

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --pre-pack "$out/clocks.py" --report "$out/report.json" --seed 1 \
    -l "$out/pnr.log" --timing-allow-fail > /dev/null 2>&1 || { echo "nextpnr failed, see $out/pnr.log"; exit 1; }

python3 flow/timing_summary.py "$out/report.json" "$lowest"
