#!/usr/bin/env bash
# Usage: tests/unit/steer/plant.sh <work folder> [plant names]
# Plants one bug per check in a copy of rtl/ and expects that check to fail.
set -u
work=$1
shift
only=" $* "
mkdir -p "$work"
missed=0

plant() {
    local name=$1 file=$2 from=$3 to=$4 bench=$5 case=$6
    local dir=$work/$name
    [ "$only" = "  " ] || [[ "$only" == *" $name "* ]] || return
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"

    if ! python3 - "$dir/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: expected exactly one '{old}', found {text.count(old)}")
open(path, "w").write(text.replace(old, new))
EOF
    then
        echo "ERROR $name: mutation does not apply"
        missed=1
        return
    fi

    local sources="tests/unit/steer/${bench}_tb.sv $dir/rtl/$bench.v $dir/rtl/steer_fifo.v"
    if ! verilator --binary --timing -Wno-lint -Wno-style -I"$dir/rtl" --top-module "${bench}_tb" \
            -Mdir "$dir/obj" -o tb $sources > "$dir/build.log" 2>&1; then
        echo "ERROR $name: does not build, see $dir/build.log"
        missed=1
        return
    fi

    if timeout 600 "$dir/obj/tb" +case="$case" > "$dir/run.log" 2>&1; then
        echo "MISSED $name: $bench $case still passes"
        missed=1
    else
        echo "caught $name: $bench $case fails with: $(grep -m1 '^FAIL' "$dir/run.log")"
    fi
}

plant lane_order rtl/steer_fifo.v \
    "filled ? store[read_ptr]" "filled ? store[LAST - read_ptr]" steering stress
plant lost_op rtl/steering.v \
    "grant = room ? round_robin(request, turn) : 4'd0;" "grant = round_robin(request, turn);" steering one_conn
plant slow_lane rtl/steering.v \
    "(res_hit | res_idle | res_park) & check_free;" "(res_hit | res_idle | res_park) & ~check_valid;" steering rate_striped
plant second_line rtl/steering.v \
    "res_valid & ~res_hit & ~res_idle & ~res_park & ~res_fix;" "res_valid & ~res_hit & ~res_idle & ~res_park;" steering same_cycle
plant xoff_early rtl/steering.v \
    "localparam XOFF_ON      = 256;" "localparam XOFF_ON      = 255;" steering parked
plant window_edge rtl/steering.v \
    "~|check_distance[23:11];" "~|check_distance[23:12];" steering window
plant drop_count rtl/steering.v \
    "count_behind + {29'd0, ones4(behind_take)};" "count_behind + {29'd0, ones4(error_take)};" steering window
plant handle_wrap rtl/steering.v \
    "(handle_next == \`HANDLES - 1)" "(handle_next == \`HANDLES)" steering rate_striped
plant route_order rtl/scheduler.v \
    "candidate = preferred + step[1:0];" "candidate = preferred - step[1:0];" scheduler all

exit $missed
