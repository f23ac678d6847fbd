#!/usr/bin/env bash
# Usage: flow/ooc.sh <top module> <output folder> <MHz | "clock=MHz ..."> <verilog files...>
set -euo pipefail
top=$1; out=$2; target=$3; shift 3
mkdir -p "$out"
rm -f "$out/report.json" "$out/routed.json"

yosys -q -l "$out/synth.log" -p "read_verilog -Irtl $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat"

# A single figure goes to --freq for every clock. A list gives each clock its own target through
# a pre-pack script, and the summary checks each against it.
clock_options=(--freq "$target")
lowest=$target
if [[ $target == *=* ]]; then
    : > "$out/clocks.py"
    lowest=
    for pair in $target; do
        echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> "$out/clocks.py"
        if [ -z "$lowest" ] || [ "${pair#*=}" -lt "$lowest" ]; then lowest=${pair#*=}; fi
    done
    clock_options=(--pre-pack "$out/clocks.py")
fi

# A unit with two clocks also gets the crossing check after routing. CROSSING_MIN and
# CROSSING_HELD come from the caller.
check_options=()
if [[ $target == *=* ]]; then
    rm -f "$out/crossings.txt"
    export CROSSING_BOUND_NS=${CROSSING_BOUND_NS:-7.0} CROSSING_REPORT="$out/crossings.txt"
    check_options=(--post-route flow/crossings.py)
fi

# No --timing-allow-fail: a miss makes nextpnr fail, and the report it still
# writes is summarised before the run is failed.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" "${clock_options[@]}" "${check_options[@]}" --report "$out/report.json" --seed 1 \
    --write "$out/routed.json" -l "$out/pnr.log" > /dev/null 2>&1 || status=$?
if [ ! -s "$out/report.json" ]; then
    echo "nextpnr failed before its timing report, see $out/pnr.log"
    exit 1
fi

python3 flow/timing_summary.py "$out/report.json" "$lowest" || status=1
if grep -q "Hold/min time violations" "$out/pnr.log"; then
    grep "Hold/min time violations" "$out/pnr.log" | tail -1
    status=1
fi
if [ ${#check_options[@]} -gt 0 ]; then
    if [ ! -s "$out/crossings.txt" ]; then
        echo "crossing check did not run, see $out/pnr.log"
        status=1
    else
        grep -v -E "^ *[0-9.]+ ns|^reset" "$out/crossings.txt"
        grep -q "^RESULT pass" "$out/crossings.txt" || status=1
    fi
fi
if [ -s "$out/routed.json" ]; then
    python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" --title "$top"
fi
exit $status
