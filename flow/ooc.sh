#!/usr/bin/env bash
# Usage: flow/ooc.sh <top module> <output folder> <MHz> <verilog files...>
set -euo pipefail
top=$1; out=$2; freq=$3; shift 3
mkdir -p "$out"
rm -f "$out/report.json"

yosys -q -l "$out/synth.log" -p "read_verilog -Irtl $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat"

# No --timing-allow-fail: a miss makes nextpnr fail, and the report it still
# writes is summarised before the run is failed.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$freq" --report "$out/report.json" --seed 1 \
    -l "$out/pnr.log" > /dev/null 2>&1 || status=$?
if [ ! -s "$out/report.json" ]; then
    echo "nextpnr failed before its timing report, see $out/pnr.log"
    exit 1
fi

python3 flow/timing_summary.py "$out/report.json" "$freq" || status=1
if grep -q "Hold/min time violations" "$out/pnr.log"; then
    grep "Hold/min time violations" "$out/pnr.log" | tail -1
    status=1
fi
exit $status
