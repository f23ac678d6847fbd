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

    local sources="tests/unit/steer/${bench}_tb.sv $dir/rtl/$bench.v $dir/rtl/drop_fifo.v $dir/rtl/steer_fifo.v"
    if ! verilator --binary --timing -Wno-lint -Wno-style -DSTEERING_ALONE -I"$dir/rtl" --top-module "${bench}_tb" \
            -Mdir "$dir/obj" -o tb $sources > "$dir/build.log" 2>&1; then
        echo "ERROR $name: does not build, see $dir/build.log"
        missed=1
        return
    fi

    # The design's own simulation checks print ERROR without stopping the run.
    if timeout 600 "$dir/obj/tb" +case="$case" > "$dir/run.log" 2>&1 && ! grep -q '^ERROR' "$dir/run.log"; then
        echo "MISSED $name: $bench $case still passes"
        missed=1
    else
        echo "caught $name: $bench $case fails with: $(grep -m1 -E '^(FAIL|ERROR)' "$dir/run.log")"
    fi
}

plant lane_order rtl/steer_fifo.v \
    "filled ? store[read_ptr]" "filled ? store[LAST - read_ptr]" steering stress
plant lost_op rtl/steering.v \
    "grant    = room ? round_robin(request, turn) : 4'd0;" "grant    = round_robin(request, turn);" steering one_conn
plant slow_lane rtl/steering.v \
    "(res_hit | res_idle | res_park) & check_free;" "(res_hit | res_idle | res_park) & ~check_valid;" steering rate_striped
plant second_line rtl/steering.v \
    "~res_park & ~res_fix & ~res_picked;" "~res_park & ~res_picked;" steering same_cycle
plant xoff_early rtl/steering.v \
    "localparam XOFF_ON      = 256;" "localparam XOFF_ON      = 255;" steering parked
plant window_edge rtl/steering.v \
    "~|check_distance[23:11];" "~|check_distance[23:12];" steering window
plant drop_count rtl/steering.v \
    "count_behind + {29'd0, ones4(behind_take)};" "count_behind + {29'd0, ones4(error_take)};" steering window
plant no_room rtl/steering.v \
    "res_move  = res_ready & (~res_send | room_send[k] | res_escape);" "res_move  = res_ready;" steering takes
plant hand_back rtl/steering.v \
    "release_valid <= drop_take & issue_send;" "release_valid <= 4'd0;" steering takes
plant ring_shared rtl/steering.v \
    "room_rewind & ~(lane_send_held & room_send);" "room_rewind;" steering rewind
plant send_reserve rtl/steering.v \
    "res_move  = res_ready & (~res_send | room_send[k] | res_escape);" "res_move  = res_ready & (~res_send | room_rewind[k] | res_escape);" steering room
plant reserve_held rtl/steering.v \
    "room_rewind & ~(lane_send_held & room_send);" "room_rewind & ~lane_send_held;" steering room
plant direct_blind rtl/steering.v \
    "rres_entries = rres_wait | rres_seen | rres_recent;" "rres_entries = rres_seen | rres_recent;" steering direct
plant direct_recent rtl/steering.v \
    "rres_entries = rres_wait | rres_seen | rres_recent;" "rres_entries = rres_wait;" steering mixed
plant direct_unripe rtl/steering.v \
    "rchk_free & (rres_age[1] | ~rres_miss);" "rchk_free;" steering direct
plant park_no_cap rtl/steering.v \
    "& parked_room;" ";" steering cap
plant credit_ring rtl/steering.v \
    "assign park_credit_link  = rchk_op[\`OP_LINK];" "assign park_credit_link  = rchk_op[\`OP_RING];" steering direct
plant empty_take rtl/steering.v \
    "drop_take[i]   = issue_route[6*i + 5];" "drop_take[i]   = issue_route[6*i + 5] | ~issue_valid[i];" steering same_cycle
plant lineless_check rtl/steering.v \
    "(res_hit | res_idle | res_park) & check_free;" "(res_hit | res_idle | res_park | res_want) & check_free;" steering same_cycle
plant rewind_first rtl/steering.v \
    "room & rchk_valid & rchk_bank[b] & ~|request;" "room & rchk_valid & rchk_bank[b];" steering rewind
plant insert_clean rtl/steering.v \
    "line_blocked[n] <= insert_pend;" "line_blocked[n] <= 1'b0;" steering map
plant busy_early rtl/steering.v \
    "assign line_busy = line_valid | remove_lanes | remove_banks;" "assign line_busy = line_valid | remove_lanes;" steering map
plant buffer_order rtl/steering.v \
    "word_op <= miss_store[miss_read[8:0]];" "word_op <= miss_store[{miss_read[8:1], ~miss_read[0]}];" steering mbuf
plant route_order rtl/scheduler.v \
    "candidate = preferred + step[1:0];" "candidate = preferred - step[1:0];" scheduler all
plant check_plain rtl/scheduler.v \
    "chk_live[answer_ring] & chk_rewind[answer_ring] &" "chk_live[answer_ring] &" scheduler check
plant check_slot rtl/scheduler.v \
    "chk_slot[11*answer_ring +: 11] == answer_record[R_PSN +: 11]" "chk_slot[11*answer_ring +: 10] == answer_record[R_PSN +: 10]" scheduler check
plant three_queued rtl/scheduler.v \
    "~write_valid & level < 5'd2;" "~write_valid & level < 5'd3;" scheduler limit
plant move_none rtl/scheduler.v \
    "wire        move_take_upd = ~link_live[k] & move_free & upd_queued;" "wire        move_take_upd = 1'b0;" scheduler move
plant move_checked rtl/scheduler.v \
    "req_queued & ~checking[k];" "req_queued;" scheduler move
plant merge_turn rtl/scheduler.v \
    "assign source_queued[q] = queued;" "assign source_queued[q] = queued && q != 3;" scheduler merge
plant merge_depth rtl/scheduler.v \
    "entry[write[4:0]] <= pulse_record[q];" "entry[{1'b0, write[3:0]}] <= pulse_record[q];" scheduler merge
plant kept_dead rtl/scheduler.v \
    "verdict_valid & (~verdict_keep | link_live[verdict_link]);" "verdict_valid;" scheduler move
plant merge_bound rtl/scheduler.v \
    "{8'd0, merge_valid} > 9'd32) begin" "{8'd0, merge_valid} > 9'd29) begin" scheduler merge
plant credit_link rtl/scheduler.v \
    "req_done_link   <= verdict_record[R_LINK +: 2];" "req_done_link   <= verdict_link;" scheduler patterns
plant drop_off rtl/scheduler.v \
    "handed_valid <= ~rst & upd_valid & upd_ready;" "handed_valid <= 1'b0;" scheduler same_cycle_handover
plant written_kept rtl/scheduler.v \
    "late_valid   <= ~rst & handed_valid;" "late_valid   <= 1'b0;" scheduler same_cycle_handover
plant hold_off rtl/scheduler.v \
    "& (side_upd[40] | scan_idle);" ";" scheduler refresh_overtakes_scan
plant hold_offer_only rtl/scheduler.v \
    "scan_idle   = ~upd_head_valid & ~scan_offered;" "scan_idle   = ~scan_offered;" scheduler refresh_overtakes_scan
plant moved_dropped rtl/scheduler.v \
    ".in_keep(|move_upd)," ".in_keep(1'b0)," scheduler moved_kept
plant edge_inverted rtl/drop_fifo.v \
    "other_psn - psn < 24'h800000" "psn - other_psn < 24'h800000" scheduler beyond_kept
plant equal_kept rtl/drop_fifo.v \
    "other_psn - psn < 24'h800000" "other_psn - psn - 24'd1 < 24'h7FFFFF" scheduler beyond_kept
plant any_conn rtl/drop_fifo.v \
    "conn == other_conn && " "" scheduler beyond_kept

exit $missed
