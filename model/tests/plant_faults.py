#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, file under model/, original text, replacement, tests that must fail
FAULTS = [
    # formats and the decision table
    ("crc_init_zero", "src/frames.cpp",
     "uint8_t crc8_serial(uint64_t low, uint64_t high, unsigned bits)\n{\n    uint8_t crc = 0xFF;",
     "uint8_t crc8_serial(uint64_t low, uint64_t high, unsigned bits)\n{\n    uint8_t crc = 0x00;",
     ["crc8_known_answers", "crc8_table_matches_serial"]),
    ("crc_byte_not_reversed", "src/frames.cpp",
     "table.next[crc ^ table.reversed[byte]]", "table.next[crc ^ byte]",
     ["crc8_known_answers", "crc8_table_matches_serial", "inbound_frame_round_trip",
      "outbound_frame_round_trip"]),
    ("event_path_shift", "src/frames.cpp",
     "(uint64_t(event.path & 0x3F) << 36)", "(uint64_t(event.path & 0x3F) << 35)",
     ["event_fields"]),
    ("payload_conn_shift", "src/frames.cpp",
     "(uint64_t(conn & 0x3FF) << 2) | (uint64_t(psn & kPsnMask) << 12)",
     "(uint64_t(conn & 0x3FF) << 3) | (uint64_t(psn & kPsnMask) << 12)",
     ["payload_fields"]),
    ("slot_ring_shift", "src/frames.cpp",
     "((slot.ring & 3) << 27)", "((slot.ring & 3) << 26)",
     ["slot_fields", "decide_send_into_free_or_older"]),
    ("op_handle_shift", "src/frames.cpp",
     "(uint64_t(op.handle & 0x3FFF) << 50)", "(uint64_t(op.handle & 0x3FFF) << 49)",
     ["bank_op_fields"]),
    ("op_old_handle_shift", "src/frames.cpp",
     "((op.old_handle & 0x3FFF) << 2)", "((op.old_handle & 0x3FFF) << 3)",
     ["bank_op_fields"]),
    ("fill_data_overlay", "src/frames.cpp",
     "((old_handle & 0x1FFF) << 16)", "((old_handle & 0x1FFF) << 15)",
     ["decide_fill_evict_clear"]),
    ("epoch_bits", "include/tracker_frames.h",
     "return (psn >> 11) & 3;", "return (psn >> 10) & 3;",
     ["addressing", "decide_send_into_free_or_older", "epoch_wrap_through_four_windows"]),
    ("rx_beat_order", "src/frames.cpp",
     "if (frame.bit(16 * lane + 4 * beat + i)) word |= 1u << (4 * lane + i);",
     "if (frame.bit(16 * lane + beat + 4 * i)) word |= 1u << (4 * lane + i);",
     ["inbound_lane_mapping"]),
    ("tx_beat_order", "src/frames.cpp",
     "if ((frame >> (24 * lane + 4 * beat + i)) & 1) byte |=",
     "if ((frame >> (24 * lane + 4 * i + beat)) & 1) byte |=",
     ["outbound_frame_round_trip"]),
    ("rel2_not_older", "src/frames.cpp",
     "bool older = free_slot || rel == 3 || rel == 2;", "bool older = free_slot || rel == 3;",
     ["decide_send_into_free_or_older", "decide_ack_into_free_or_older"]),
    ("retries_wrap", "src/frames.cpp",
     "old_slot.retries < 7 ? old_slot.retries + 1 : 7", "(old_slot.retries + 1) & 7",
     ["decide_send_into_same_live"]),
    ("late_stale_swapped", "src/frames.cpp",
     "result.decision = same ? DEC_LATE_SEND : DEC_STALE_SEND;",
     "result.decision = !same ? DEC_LATE_SEND : DEC_STALE_SEND;",
     ["decide_send_into_acked_or_newer"]),
    ("no_hand_back", "src/frames.cpp",
     "result.decision = same ? DEC_LATE_SEND : DEC_STALE_SEND;\n            release(op.ring, op.handle);",
     "result.decision = same ? DEC_LATE_SEND : DEC_STALE_SEND;",
     ["decide_send_into_acked_or_newer", "take_at_acceptance_and_hand_backs"]),
    ("no_handle_released", "src/frames.cpp",
     "result.release = handle != kNoHandle;", "result.release = true;",
     ["decide_send_into_acked_or_newer", "decide_no_handle_never_released"]),
    ("ack_keeps_handle", "src/frames.cpp",
     "            result.ack = true;\n            release(old_slot.ring, old_slot.handle);",
     "            result.ack = true;",
     ["decide_ack_into_same_live", "handle_release_only_on_removal"]),
    ("early_ack_takes_handle", "src/frames.cpp",
     "Slot{ST_ACKED, op.path, 0, 0, event_epoch, 0}", "Slot{ST_ACKED, op.path, op.handle, 0, event_epoch, 0}",
     ["decide_ack_into_free_or_older"]),
    ("dup_ack_code", "src/frames.cpp",
     "result.decision = DEC_DUP_ACK;", "result.decision = DEC_LATE_SEND;",
     ["decide_ack_duplicate"]),
    ("rewind_ignores_old_handle", "src/frames.cpp",
     "old_slot.handle == op.old_handle &&", "true &&",
     ["decide_rewind"]),
    ("rewind_ignores_path", "src/frames.cpp",
     "(!op.whole || old_slot.path == op.path)", "true",
     ["decide_rewind"]),
    ("skip_releases_old", "src/frames.cpp",
     "result.decision = DEC_REWIND_SKIP;\n            release(op.ring, op.handle);",
     "result.decision = DEC_REWIND_SKIP;\n            release(old_slot.ring, old_slot.handle);",
     ["decide_rewind", "silent_path_rewound_only_where_path_matches"]),
    ("check_misses_no_handle", "src/frames.cpp",
     "(older || (same && live && old_slot.handle == kNoHandle))", "(older)",
     ["decide_check", "uncorrectable_fill_backstop"]),
    ("backstop_keeps_path", "src/frames.cpp",
     "Slot{ST_REWOUND, 0, op.handle, 0, event_epoch, op.ring}",
     "Slot{ST_REWOUND, op.path, op.handle, 0, event_epoch, op.ring}",
     ["decide_check"]),
    ("rebuild_as_free", "src/frames.cpp",
     "return Slot{ST_REWOUND, 0, kNoHandle, 0, psn_epoch(window_psn), 0};", "return Slot();",
     ["decide_fill_evict_clear", "uncorrectable_fill_rebuilt_unacknowledged"]),
    ("ignored_line_24", "src/frames.cpp",
     "if (psn_bank(op.psn) != bank || op.line >= kLines) {", "if (psn_bank(op.psn) != bank || op.line > kLines) {",
     ["decide_fill_evict_clear"]),
    ("ecc_word_kept", "src/frames.cpp",
     "const Slot old_slot = uncorrectable ? Slot() : read_slot;", "const Slot old_slot = read_slot;",
     ["commit_checks"]),
    ("polarity_epoch_bit", "include/tracker_frames.h",
     "return (slot.epoch & 1) ^", "return ((slot.epoch >> 1) & 1) ^",
     ["bitmap_polarity_rule"]),
    ("window_end_inclusive", "src/frames.cpp",
     "if (distance < kWindow) return OUT_DISPATCHED;", "if (distance <= kWindow) return OUT_DISPATCHED;",
     ["window_classification_wraps"]),
    ("behind_boundary", "src/frames.cpp",
     "if (distance >= (1u << 23)) return OUT_BEHIND;", "if (distance > (1u << 23)) return OUT_BEHIND;",
     ["window_classification_wraps"]),

    # main path checks
    ("wrapped_parity", "src/tracker_model.cpp",
     "index = find_bit(c, 0, offset, parity ^ 1);", "index = find_bit(c, 0, offset, parity);",
     ["epoch_wrap_through_four_windows", "line_rate_feed"]),
    ("lowest_line_skipped", "src/tracker_model.cpp",
     "for (unsigned i = 0; i < kLines && free_lines.size() < new_conns.size(); i++)",
     "for (unsigned i = 1; i < kLines && free_lines.size() < new_conns.size(); i++)",
     ["allocation_of_24_lines_and_parking", "allocation_same_edge_any_order"]),
    ("edge_copy_goes_back", "src/tracker_model.cpp",
     "for (size_t i = used_index; i < line.published.size(); i++) {",
     "for (size_t i = 0; i < line.published.size(); i++) {",
     ["steering_outcome_follows_edge_used"]),
    ("tie_to_lower_bank", "src/tracker_model.cpp",
     "[](const CommitRecord& a, const CommitRecord& b) { return a.bank < b.bank; }",
     "[](const CommitRecord& a, const CommitRecord& b) { return a.bank > b.bank; }",
     ["sweep_link_ties_to_higher_bank"]),
    ("reads_before_commits", "src/tracker_model.cpp",
     "        for (const CommitRecord& rec : batch_commits) process_commit(rec);\n"
     "        for (const ReleaseRecord& rec : batch_releases) process_release(rec);\n"
     "        for (const ScanReadRecord& rec : batch_reads) process_read(rec);",
     "        for (const ScanReadRecord& rec : batch_reads) process_read(rec);\n"
     "        for (const CommitRecord& rec : batch_commits) process_commit(rec);\n"
     "        for (const ReleaseRecord& rec : batch_releases) process_release(rec);",
     ["sweep_snapshot_at_last_read"]),
    ("snapshot_at_sweep", "src/tracker_model.cpp",
     "uint32_t new_edge = line.snapshot_first;", "uint32_t new_edge = first_unacked(conn);",
     ["sweep_snapshot_at_last_read"]),
    ("sweep_read_unchecked", "src/tracker_model.cpp",
     "if (line.reads == 0) {", "if (false) {",
     ["sweep_needs_a_read"]),
    ("route_from_link_zero", "src/tracker_model.cpp",
     "int expected_link = first_up(rec.preferred & 3, rec.link_up);",
     "int expected_link = first_up(0, rec.link_up);",
     ["update_streams_per_connection_and_link"]),
    ("pins_unchecked", "src/tracker_model.cpp",
     "if (expected.payload != rec.payload) {", "if (false) {",
     ["update_streams_per_connection_and_link"]),
    ("latency_loose", "src/tracker_model.cpp",
     "latency > config.update_latency_limit", "latency > 10 * config.update_latency_limit",
     ["update_latency_bound"]),
    ("link_order_unchecked", "src/tracker_model.cpp",
     "if (ls.any_taken && entry.seq < ls.last_taken_seq)", "if (false)",
     ["sent_events_taken_once_in_order"]),
    ("missing_events_unchecked", "src/tracker_model.cpp",
     "            if (entry.state != 0) continue;\n            if (missing++ < 4)",
     "            if (entry.state != 0 || true) continue;\n            if (missing++ < 4)",
     ["sent_events_taken_once_in_order"]),
    ("stamp_handle_unchecked", "src/tracker_model.cpp",
     "(op.ring != d.op.ring || op.handle != d.op.handle)", "(op.ring != d.op.ring)",
     ["commit_checks"]),
    ("bank_link_order_unchecked", "src/tracker_model.cpp",
     "if (earlier.lane == d.lane && (d.lane < kLinks || contract()))", "if (false)",
     ["commit_checks"]),
    ("late_send_takes_handle", "src/tracker_model.cpp",
     "if (result.decision == DEC_NEW || result.decision == DEC_RESENT)",
     "if (result.decision != DEC_EARLY_ACK && !result.ack)",
     ["handle_release_only_on_removal"]),
    ("acked_set_narrow", "src/tracker_model.cpp",
     "if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < kWindow)",
     "if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < 1)",
     ["line_rate_feed"]),

    # rings and takes
    ("take_head_unchecked", "src/tracker_model.cpp",
     "if (rec.handle != head)", "if (false)",
     ["take_at_acceptance_and_hand_backs"]),
    ("send_reserve_loose", "src/tracker_model.cpp",
     "!rec.rewind && free_room + 2 < kRoomSend", "!rec.rewind && free_room + 3 < kRoomSend",
     ["full_ring_rewinds_its_tail_early"]),
    ("room_off_by_one", "src/tracker_model.cpp",
     "return unsigned(kHandles - (r.taken - r.applied_tail));",
     "return unsigned(kHandles - (r.taken - r.applied_tail) - 1);",
     ["full_ring_rewinds_its_tail_early", "full_rings_with_a_lost_plane"]),
    ("steering_keeps_dropped_handle", "src/tracker_model.cpp",
     "            hand_back(rec.edge, op, \"dropped behind the edge\");\n", "",
     ["take_at_acceptance_and_hand_backs"]),
    ("release_record_unmatched", "src/tracker_model.cpp",
     "        if (!e.owed) {", "        if (false) {",
     ["release_records_follow_commits"]),
    ("release_owed_unchecked", "src/tracker_model.cpp",
     "                if (r.entries[h].owed) {", "                if (false) {",
     ["release_records_follow_commits"]),

    # timeouts and ageing
    ("timeout_one_tick_early", "src/tracker_model.cpp",
     "if (age <= config.handle_timeout)", "if (age < config.handle_timeout)",
     ["timeout_walk_in_send_order"]),
    ("timeout_pointer_back", "src/tracker_model.cpp",
     "if (seq < r.timeout_next)\n", "if (false)\n",
     ["timeout_walk_in_send_order"]),
    ("timeout_skips_live", "src/tracker_model.cpp",
     "else if (skipped_live(r, std::max(r.timeout_next, r.tail_seq), seq, false, 0, &skipped))",
     "else if (false)",
     ["timeout_walk_in_send_order"]),
    ("overdue_late", "src/tracker_model.cpp",
     "age > config.handle_timeout + 1 + slack && r.overdue_reported != s",
     "age > config.handle_timeout + 2 + slack && r.overdue_reported != s",
     ["timeout_walk_in_send_order"]),
    ("carrying_link_unchecked", "src/tracker_model.cpp",
     "} else if (!link_rule_ok(k.ring, op.link, rec.edge)) {", "} else if (false) {",
     ["timeout_walk_in_send_order"]),
    ("rewind_psn_unchecked", "src/tracker_model.cpp",
     "if (op.psn != window_psn(c.edge, k.slot) &&", "if (false &&",
     ["timeout_walk_in_send_order"]),
    ("ageing_during_xoff", "src/tracker_model.cpp",
     "        if (rec.age) {\n            age_ticks++;", "        {\n            age_ticks++;",
     ["ageing_stops_during_xoff"]),
    ("age_tick_unchecked", "src/tracker_model.cpp",
     "if (contract() && rec.age == xoff_held && !recent(xoff_changed, rec.edge))", "if (false)",
     ["ageing_stops_during_xoff"]),

    # walks
    ("silence_without_send", "src/tracker_model.cpp",
     "if (!p.sent || age_ticks - p.last_ack <= config.path_silence)",
     "if (age_ticks - p.last_ack <= config.path_silence)",
     ["silent_path_rewound_only_where_path_matches"]),
    ("silence_walks_rewound", "src/tracker_model.cpp",
     "if (!w.open || seq >= w.end || seq < w.next || e->rewind) {",
     "if (!w.open || seq >= w.end || seq < w.next) {",
     ["silent_path_rewound_only_where_path_matches"]),
    ("silence_any_path", "src/tracker_model.cpp",
     "if (silence && (e.rewind || e.path != path)) continue;", "if (silence && e.rewind) continue;",
     ["silent_path_rewound_only_where_path_matches"]),
    ("silence_late", "src/tracker_model.cpp",
     "age_ticks - p.last_ack <= config.path_silence + 1 + slack", "age_ticks - p.last_ack <= config.path_silence + 2 + slack",
     ["silent_path_rewound_only_where_path_matches"]),
    ("silence_completion_unchecked", "src/tracker_model.cpp",
     "if (w.open && !skipped_live(r, r.tail_seq, w.end, true, p, &skipped)) w.open = false;",
     "if (w.open) w.open = false;",
     ["silent_path_rewound_only_where_path_matches"]),
    ("same_edge_ack_clears_send", "src/tracker_model.cpp",
     "p.sent = send || (p.sent && !ack);", "p.sent = (send || p.sent) && !ack;",
     ["silence_follows_path_pulses"]),
    ("send_pulse_unchecked", "src/tracker_model.cpp",
     "uint64_t missing = it->second & ~seen;", "uint64_t missing = 0;",
     ["silence_follows_path_pulses"]),
    ("lost_completion_unchecked", "src/tracker_model.cpp",
     "if (r.lost.open && !skipped_live(r, r.tail_seq, r.lost.end, false, 0, &skipped)) r.lost.open = false;",
     "if (r.lost.open) r.lost.open = false;",
     ["lost_link_walk_spread_and_paced"]),
    ("lost_order_unchecked", "src/tracker_model.cpp",
     "            if (skipped_live(r, std::max(w.next, r.tail_seq), seq, false, 0, &skipped))\n"
     "                error(rec.edge, int(rec.conn), \"lost-link walk",
     "            if (false)\n"
     "                error(rec.edge, int(rec.conn), \"lost-link walk",
     ["lost_link_walk_spread_and_paced"]),
    ("lost_on_dead_link", "src/tracker_model.cpp",
     "if (!link_live(op.link, rec.edge))", "if (false)",
     ["lost_link_walk_spread_and_paced"]),
    ("credit_limit_off_by_one", "src/tracker_model.cpp",
     "if (issued[link] >= config.issue_credits)", "if (issued[link] > config.issue_credits)",
     ["lost_link_walk_spread_and_paced"]),
    ("walk_before_drain", "src/tracker_model.cpp",
     "if (s.state == 0 && s.time + config.rx_entry_time <= rec.mark_time) {", "if (false) {",
     ["lost_link_walk_spread_and_paced"]),
    ("early_without_need", "src/tracker_model.cpp",
     "            if (!waiting_send && !room_low)\n", "            if (false)\n",
     ["full_ring_rewinds_its_tail_early"]),
    ("early_not_tail", "src/tracker_model.cpp",
     "if (seq != r.applied_tail && seq != r.tail_seq && !passed)", "if (false)",
     ["full_ring_rewinds_its_tail_early"]),
    ("early_two_in_flight", "src/tracker_model.cpp",
     "            if (r.early_open)\n", "            if (false)\n",
     ["full_ring_rewinds_its_tail_early"]),
    ("early_own_ring_first", "src/tracker_model.cpp",
     "order[i] = reason == RW_EARLY ? (plane + 1 + i) & 3 : (link + i) & 3;", "order[i] = (link + i) & 3;",
     ["full_ring_rewinds_its_tail_early"]),
    ("ring_order_unchecked", "src/tracker_model.cpp",
     "bool full = room(skipped) < kRoomRewind || skipped.room_before < kRoomRewind;", "bool full = true;",
     ["full_ring_rewinds_its_tail_early"]),

    # backstop, refresh, requests
    ("backstop_ignores_highest", "src/tracker_model.cpp",
     "            else if (!ahead)\n", "            else if (false)\n",
     ["idle_connection_never_requested"]),
    ("backstop_early", "src/tracker_model.cpp",
     "else if (age_ticks - still <= config.trail_timeout)", "else if (false)",
     ["idle_connection_never_requested", "uncorrectable_fill_rebuilt_unacknowledged"]),
    ("backstop_one_tick_early", "src/tracker_model.cpp",
     "age_ticks - still <= config.trail_timeout)", "age_ticks - still < config.trail_timeout)",
     ["idle_connection_never_requested"]),
    ("backstop_late", "src/tracker_model.cpp",
     "age_ticks - c.trail_since <= config.trail_timeout + 1 + slack) continue;",
     "age_ticks - c.trail_since <= config.trail_timeout + 2 + slack) continue;",
     ["idle_connection_never_requested"]),
    ("backstop_stale_edge_as_current", "src/tracker_model.cpp",
     "uint32_t named = current ? c.edge : c.previous_edge;", "uint32_t named = c.edge;",
     ["backstop_of_the_edge_before_a_move"]),
    ("backstop_restart_at_lane", "src/tracker_model.cpp",
     "c.edge_move_age = age_ticks - (tick_since ? 1 : 0);", "c.edge_move_age = age_ticks;",
     ["backstop_restart_at_the_arbiter_take"]),
    ("backstop_due_before_first_fill", "src/tracker_model.cpp",
     "            if (unnamed_fill && !demands.empty() && demands.front() == conn) continue;\n", "",
     ["backstop_held_over_a_move"]),
    ("backstop_link_unchecked", "src/tracker_model.cpp",
     "if (!link_rule_ok(c.last_update_link, op.link, rec.edge) && !stale)", "if (false)",
     ["idle_connection_never_requested"]),
    ("check_live_keeps_credit", "src/tracker_model.cpp",
     "if ((result.decision == DEC_REWIND_SKIP || result.decision == DEC_CHECK_LIVE) && d.credit)",
     "if (result.decision == DEC_REWIND_SKIP && d.credit)",
     ["idle_connection_never_requested"]),
    ("refresh_any_time", "src/tracker_model.cpp",
     "bool due = config.edge_refresh && ticks - c.last_update_tick > config.edge_refresh;", "bool due = true;",
     ["edge_refresh_after_programmed_time"]),
    ("refresh_one_tick_early", "src/tracker_model.cpp",
     "ticks - c.last_update_tick > config.edge_refresh;", "ticks - c.last_update_tick >= config.edge_refresh;",
     ["edge_refresh_after_programmed_time"]),
    ("resend_not_owed", "src/tracker_model.cpp",
     "if (c.any_update && c.last_update_link == (link & 3)) {", "if (false) {",
     ["edge_resent_after_link_loss"]),
    ("check_ignores_rewind_flag", "src/tracker_model.cpp",
     "bool same = e.rewind && e.conn == p.conn", "bool same = e.conn == p.conn",
     ["request_check_needs_rewind_flag"]),
    ("kept_after_ack_unchecked", "src/tracker_model.cpp",
     "        if (rec.kept) check_not_acked(rec.edge, p.conn, p.psn, \"kept by the check\");\n", "",
     ["queued_request_discarded_after_ack"]),
    ("check_keeps_credit", "src/tracker_model.cpp",
     "        if (it->credit) return_credit(rec.edge, it->link, int(p.conn), it->replayed);\n", "",
     ["queued_request_discarded_after_ack", "timeout_walk_in_send_order", "lost_link_at_full_size"]),
    ("discard_keeps_request", "src/tracker_model.cpp",
     "        stream.erase(it);\n        stats.tx_discards++;", "        stats.tx_discards++;",
     ["request_discarded_at_transmit_side"]),

    # miss buffer, drain, cache
    ("drain_any_order", "src/tracker_model.cpp",
     "if (!same_op(head.op, rec.op)) {", "if (false) {",
     ["parked_entries_drained_in_order_into_sram"]),
    ("drain_action_unchecked", "src/tracker_model.cpp",
     "        if (rec.action != expected)\n            error(rec.edge, int(head.conn)",
     "        if (false)\n            error(rec.edge, int(head.conn)",
     ["parked_entries_drained_in_order_into_sram"]),
    ("direct_action_unchecked", "src/tracker_model.cpp",
     "        if (rec.action != expected)\n            error(rec.edge, int(it->conn)",
     "        if (false)\n            error(rec.edge, int(it->conn)",
     ["uncached_rewind_applied_ahead_of_the_drain"]),
    ("drain_keeps_dropped_handle", "src/tracker_model.cpp",
     "                hand_back(rec.edge, head.op, \"dropped by the drain\");", "                ;",
     ["parked_entries_drained_in_order_into_sram"]),
    ("dispatch_past_parked", "src/tracker_model.cpp",
     "        if (!hit || c.parked > 0) {\n            error(", "        if (!hit) {\n            error(",
     ["parked_entries_drained_in_order_into_sram"]),
    ("lane_target_unchecked", "src/tracker_model.cpp",
     "if (rec.target != expected && !(lagging && rec.target == LANE_PARKED) &&", "if (false &&",
     ["parked_entries_drained_in_order_into_sram", "uncached_rewind_applied_ahead_of_the_drain"]),
    ("sram_highest_ignored", "src/tracker_model.cpp",
     "if (!c.has_highest || (ahead != 0 && ahead < (1u << 23))) c.highest_sent = op.psn;",
     "if (!c.has_highest) c.highest_sent = op.psn;",
     ["parked_entries_drained_in_order_into_sram"]),
    ("no_fill_demand", "src/tracker_model.cpp",
     "if (sram && op.code == OPC_ACK && op.psn == c.edge && !c.demand) {", "if (false) {",
     ["parked_entries_drained_in_order_into_sram", "evict_and_fill_per_slot"]),
    ("evict_busy_line", "src/tracker_model.cpp",
     "if (ticks - line.last_use_tick <= config.evict_idle)", "if (false)",
     ["evict_and_fill_per_slot"]),
    ("evict_most_recent", "src/tracker_model.cpp",
     "idle(lines[i]) > idle(line)", "idle(lines[i]) < idle(line)",
     ["evict_and_fill_per_slot"]),
    ("evict_without_demand", "src/tracker_model.cpp",
     "            if (demands.empty())\n                error(", "            if (false)\n                error(",
     ["evict_and_fill_per_slot"]),
    ("insert_partial_line", "src/tracker_model.cpp",
     "if (!line.moving || line.filled != kWindow || line.new_conn != int(rec.conn)) {", "if (!line.moving) {",
     ["evict_and_fill_per_slot"]),
    ("fill_any_connection", "src/tracker_model.cpp",
     "if (demands.empty() || demands.front() != op.conn)", "if (demands.empty())",
     ["evict_and_fill_per_slot"]),
    ("evicted_context_lost", "src/tracker_model.cpp",
     "            c.evicting = true;\n", "            c.evicting = true;\n            c.edge = 0;\n",
     ["evict_and_fill_per_slot"]),
    ("park_xoff_early", "src/tracker_model.cpp",
     "        if (!aged)\n", "        if (false)\n",
     ["evict_and_fill_per_slot"]),
    ("park_xoff_release_unchecked", "src/tracker_model.cpp",
     "if (!on && m.parked_xoff && !m.eviction_since_xoff && !m.demands.empty())", "if (false)",
     ["evict_and_fill_per_slot"]),
    ("fill_data_unchecked", "src/tracker_model.cpp",
     "} else if (op.fill_data() != sram_word) {", "} else if (false) {",
     ["fill_carries_the_sram_words"]),
    ("orphan_never_released", "src/tracker_model.cpp",
     "        if (result.decision == DEC_REWIND_SKIP) orphan(rec, old_slot, unc);\n", "",
     ["orphan_handle_released_after_rebuild"]),
    ("uncached_rewind_parked", "src/tracker_model.cpp",
     ": (c.parked ? LANE_PARKED : LANE_DIRECT);", ": LANE_PARKED;",
     ["uncached_rewind_applied_ahead_of_the_drain"]),
    ("parked_rewind_keeps_credit", "src/tracker_model.cpp",
     "            return_credit(rec.edge, link, int(op.conn));\n            park_entry(", "            park_entry(",
     ["uncached_rewind_applied_ahead_of_the_drain"]),
    ("replay_counted_as_issue", "src/tracker_model.cpp",
     "            head.replayed = true;\n", "",
     ["parked_entries_drained_in_order_into_sram"]),
    ("check_keeps_edge_time", "src/tracker_model.cpp",
     "                c.edge_move_age = age_ticks - (tick_since ? 1 : 0);\n            }\n        } else {",
     "            }\n        } else {",
     ["idle_connection_never_requested"]),
    ("evict_at_idle_limit", "src/tracker_model.cpp",
     "ticks - line.last_use_tick <= config.evict_idle", "ticks - line.last_use_tick < config.evict_idle",
     ["line_moved_only_after_sweep_and_sram_quiet"]),
    ("move_before_sweep", "src/tracker_model.cpp",
     "if (lines[rec.op.line].reads || first_unacked(c) != conns[c].edge)", "if (false)",
     ["line_moved_only_after_sweep_and_sram_quiet"]),
    ("leaving_entry_to_sram", "src/tracker_model.cpp",
     "bool hit = cached(head.conn) || leaving >= 0;", "bool hit = cached(head.conn);",
     ["leaving_connection_replayed_into_its_line"]),
    ("leaving_line_unswept", "src/tracker_model.cpp",
     "lines[index].old_conn >= 0 && !lines[index].fill_started)",
     "lines[index].old_conn >= 0 && !lines[index].fill_started && lines[index].reads > 9)",
     ["leaving_connection_replayed_into_its_line"]),
    ("move_during_sram_rmw", "src/tracker_model.cpp",
     "if ((int(p.conn) == line.old_conn ||", "if (false && (int(p.conn) == line.old_conn ||",
     ["line_moved_only_after_sweep_and_sram_quiet"]),

    # request check accept edge, edge resend, send without a handle
    ("check_accept_edge_inclusive", "src/tracker_model.cpp",
     "if (acked < accept)", "if (acked <= accept)",
     ["check_accept_edge_bounds_acked_requests"]),
    ("edge_resend_only_while_owed", "src/tracker_model.cpp",
     "bool resend = c.resend_owed || c.resend_allowed;", "bool resend = c.resend_owed;",
     ["edge_resent_after_a_newer_update"]),
    ("edge_resend_allowed_twice", "src/tracker_model.cpp",
     "            c.resend_allowed = false;\n", "",
     ["edge_resent_after_a_newer_update"]),
    ("xoff_owes_resend", "src/tracker_model.cpp",
     "    m.link_up = up ? (m.link_up | bit) : (m.link_up & ~bit);\n}\n",
     "    m.link_up = up ? (m.link_up | bit) : (m.link_up & ~bit);\n    if (!up) on_link_dead(edge, link);\n}\n",
     ["edge_not_owed_after_xoff_and_settled_by_a_move"]),
    ("move_leaves_resend_owed", "src/tracker_model.cpp",
     "        if (p.type == PL_UPDATE) sent_update(conns[p.conn], rec.edge, rec.chosen & 3);\n", "",
     ["edge_not_owed_after_xoff_and_settled_by_a_move"]),
    ("room_escape_too_early", "src/tracker_model.cpp",
     "constexpr uint64_t kRoomEscape = 256;", "constexpr uint64_t kRoomEscape = 64;",
     ["send_without_handle_after_room_wait"]),
    # lost reports
    ("lost_event_bit", "src/frames.cpp",
     "event.lost = (word >> 42) & 1;", "event.lost = (word >> 43) & 1;",
     ["event_fields", "lost_report_honoured_only_in_the_window"]),
    ("lost_report_not_held", "src/tracker_model.cpp",
     "if (p.loss_seen && !p.walked)", "if (p.loss_seen && !p.walked && p.up)",
     ["lost_report_held_until_the_walk"]),
    ("lost_window_never_closes", "src/tracker_model.cpp",
     "p.spans.back().to = up ? edge + config.lost_window_edges : kNever;", "p.spans.back().to = kNever;",
     ["lost_report_honoured_only_in_the_window", "lost_window_tap_follows_the_loss"]),
    ("lost_check_as_backstop", "src/tracker_model.cpp",
     "} else if (op.code == OPC_CHECK && rec.lost) {", "} else if (op.code == OPC_CHECK && rec.lost && rec.edge == 0) {",
     ["lost_report_requests_its_packet", "lost_report_of_a_rewound_slot"]),
    ("lost_window_closes_at_relock", "src/tracker_model.cpp",
     "p.spans.back().to = up ? edge + config.lost_window_edges : kNever;", "p.spans.back().to = up ? edge : kNever;",
     ["lost_report_on_its_own_link"]),
    ("lost_drop_in_window", "src/tracker_model.cpp",
     "if (lost_in_window(c, op.psn, rec.edge, &settled) && settled)",
     "if (lost_in_window(c, op.psn, rec.edge, &settled) && settled && rec.edge == 0)",
     ["lost_report_outside_the_window_dropped"]),
]


def build(directory, log):
    sources = [os.path.join(directory, "src", f) for f in sorted(os.listdir(os.path.join(directory, "src")))]
    tests = [os.path.join(directory, "tests", f) for f in sorted(os.listdir(os.path.join(directory, "tests")))
             if f.endswith(".cpp")]
    binary = os.path.join(directory, "model_tests")
    command = ["g++", "-std=c++17", "-O1", "-I" + os.path.join(directory, "include"), *sources, *tests,
               "-o", binary]
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return binary if result.returncode == 0 else None


def copy_model(directory):
    if os.path.exists(directory):
        shutil.rmtree(directory)
    for part in ("src", "include", "tests"):
        shutil.copytree(os.path.join(MODEL, part), os.path.join(directory, part))


def run_test(binary, test, log):
    result = subprocess.run([binary, test], stdout=log, stderr=subprocess.STDOUT, timeout=300)
    return result.returncode


def plant(root, fault):
    name, path, original, replacement, tests = fault
    directory = os.path.join(root, name)
    copy_model(directory)
    target = os.path.join(directory, path)
    with open(target) as f:
        text = f.read()
    if text.count(original) != 1:
        return name, "original text found %d times" % text.count(original), []
    with open(target, "w") as f:
        f.write(text.replace(original, replacement))
    with open(os.path.join(directory, "log.txt"), "w") as log:
        binary = build(directory, log)
        if not binary:
            return name, "does not build", []
        missed = [t for t in tests if run_test(binary, t, log) != 1]
    return name, "missed by " + ", ".join(missed) if missed else "caught", tests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    args = parser.parse_args()
    root = os.path.abspath(args.build)
    os.makedirs(root, exist_ok=True)

    # baseline
    baseline = os.path.join(root, "baseline")
    copy_model(baseline)
    with open(os.path.join(baseline, "log.txt"), "w") as log:
        binary = build(baseline, log)
        if not binary or subprocess.run([binary], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("baseline model tests do not pass, see %s/log.txt" % baseline)
            return 1
    all_tests = set()
    with open(os.path.join(baseline, "log.txt")) as log:
        for line in log:
            if line.startswith("pass "):
                all_tests.add(line.split()[1])

    failures = 0
    seen_failing = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, verdict, tests in pool.map(lambda fault: plant(root, fault), FAULTS):
            print("%-32s %s" % (name, verdict))
            if verdict == "caught":
                seen_failing.update(tests)
            else:
                failures += 1
    never = sorted(all_tests - seen_failing)
    for test in never:
        print("test %s was never seen to fail" % test)
    unknown = sorted({t for fault in FAULTS for t in fault[4]} - all_tests)
    for test in unknown:
        print("fault table names unknown test %s" % test)
    print("%d faults, %d not caught, %d tests never seen failing" % (len(FAULTS), failures, len(never)))
    return 1 if failures or never or unknown else 0


if __name__ == "__main__":
    sys.exit(main())
