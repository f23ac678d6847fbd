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
     "        } else if (same) {\n            result.decision = DEC_LATE_SEND;",
     "        } else if (!same) {\n            result.decision = DEC_LATE_SEND;",
     ["decide_send_into_acked_or_newer"]),
    ("ack_keeps_handle", "src/frames.cpp",
     "            result.ack = true;\n            result.release = true;",
     "            result.ack = true;\n            result.release = false;",
     ["decide_ack_into_same_live", "handle_release_only_on_removal"]),
    ("early_ack_takes_handle", "src/frames.cpp",
     "Slot{ST_ACKED, op.path, 0, 0, event_epoch, 0}", "Slot{ST_ACKED, op.path, op.handle, 0, event_epoch, 0}",
     ["decide_ack_into_free_or_older"]),
    ("dup_ack_code", "src/frames.cpp",
     "result.decision = DEC_DUP_ACK;", "result.decision = DEC_LATE_SEND;",
     ["decide_ack_duplicate"]),
    ("polarity_epoch_bit", "include/tracker_frames.h",
     "return (slot.epoch & 1) ^", "return ((slot.epoch >> 1) & 1) ^",
     ["bitmap_polarity_rule"]),
    ("wrapped_parity", "src/tracker_model.cpp",
     "index = find_bit(c, 0, offset, parity ^ 1);", "index = find_bit(c, 0, offset, parity);",
     ["epoch_wrap_through_four_windows", "line_rate_feed"]),
    ("window_end_inclusive", "src/frames.cpp",
     "if (distance < kWindow) return OUT_DISPATCHED;", "if (distance <= kWindow) return OUT_DISPATCHED;",
     ["window_classification_wraps"]),
    ("behind_boundary", "src/frames.cpp",
     "if (distance >= (1u << 23)) return OUT_BEHIND;", "if (distance > (1u << 23)) return OUT_BEHIND;",
     ["window_classification_wraps"]),
    ("lowest_line_skipped", "src/tracker_model.cpp",
     "for (unsigned i = 0; i < kLines && free_lines.size() < new_conns.size(); i++)",
     "for (unsigned i = 1; i < kLines && free_lines.size() < new_conns.size(); i++)",
     ["allocation_of_24_lines_and_parking", "allocation_same_edge_any_order"]),
    ("edge_copy_goes_back", "src/tracker_model.cpp",
     "for (size_t i = line.used_index; i < line.published.size(); i++) {",
     "for (size_t i = 0; i < line.published.size(); i++) {",
     ["steering_outcome_follows_edge_used"]),
    ("tie_to_lower_bank", "src/tracker_model.cpp",
     "[](const CommitRecord& a, const CommitRecord& b) { return a.bank < b.bank; }",
     "[](const CommitRecord& a, const CommitRecord& b) { return a.bank > b.bank; }",
     ["sweep_link_ties_to_higher_bank"]),
    ("reads_before_commits", "src/tracker_model.cpp",
     "        for (const CommitRecord& rec : batch_commits) process_commit(rec);\n"
     "        for (const ScanReadRecord& rec : batch_reads) process_read(rec);",
     "        for (const ScanReadRecord& rec : batch_reads) process_read(rec);\n"
     "        for (const CommitRecord& rec : batch_commits) process_commit(rec);",
     ["sweep_snapshot_at_last_read"]),
    ("snapshot_at_sweep", "src/tracker_model.cpp",
     "uint32_t new_edge = line.snapshot_first;", "uint32_t new_edge = first_unacked(line.conn);",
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
     "if (earlier.op.link == op.link)", "if (false)",
     ["commit_checks"]),
    ("ecc_word_kept", "src/tracker_model.cpp",
     "            stats.ecc_uncorrectable++;\n            old_slot = Slot();",
     "            stats.ecc_uncorrectable++;",
     ["commit_checks"]),
    ("early_rewind_takes_room_first", "src/tracker_model.cpp",
     "                op.handle = take(r);\n                finish_early_rewind(rec.edge);",
     "                finish_early_rewind(rec.edge);\n                op.handle = take(r);",
     ["full_rings_and_lost_plane"]),
    ("rewind_ring_from_zero", "src/tracker_model.cpp",
     "unsigned ring = (request_link + i) & 3;", "unsigned ring = i;",
     ["lost_link_walk_order_and_completion"]),
    ("walk_order_unchecked", "src/tracker_model.cpp",
     "if (!r.walk_open || !is_tail || r.seq[handle] >= r.walk_end) {",
     "if (!r.walk_open || r.seq[handle] >= r.walk_end) {",
     ["lost_link_walk_order_and_completion"]),
    ("walk_completion_unchecked", "src/tracker_model.cpp",
     "if (r.walk_open && r.tail_seq < r.walk_end)\n            m.error", "if (false)\n            m.error",
     ["lost_link_walk_order_and_completion"]),
    ("timeout_one_tick_early", "src/tracker_model.cpp",
     "if (age < m.config.timeout_ticks) {", "if (age + 1 < m.config.timeout_ticks) {",
     ["timeout_walk_in_send_order"]),
    ("timeout_any_live_handle", "src/tracker_model.cpp",
     "        if (!is_tail) {", "        if (!live) {",
     ["timeout_walk_in_send_order"]),
    ("overdue_late", "src/tracker_model.cpp",
     "age > uint64_t(config.timeout_ticks) + config.timeout_slack_ticks",
     "age > uint64_t(config.timeout_ticks) + 2 * config.timeout_slack_ticks",
     ["timeout_walk_in_send_order", "ageing_stops_during_xoff"]),
    ("ageing_during_xoff", "src/tracker_model.cpp",
     "if (!m.xoff_held) m.ticks++;", "m.ticks++;",
     ["ageing_stops_during_xoff"]),
    ("silence_ignores_path", "src/tracker_model.cpp",
     "if (path_check && s.path != path) return result;", "if (false) return result;",
     ["silent_path_rewound_only_where_path_matches"]),
    ("silence_unchecked", "src/tracker_model.cpp",
     "if (quiet < m.config.timeout_ticks) {", "if (false) {",
     ["silent_path_rewound_only_where_path_matches"]),
    ("request_always_kept", "src/tracker_model.cpp",
     "bool keep = m.handle_owned(it->ring, it->handle, it->conn, it->psn);", "bool keep = true;",
     ["queued_request_discarded_after_ack"]),
    ("routed_request_unchecked", "src/tracker_model.cpp",
     "if (!handle_owned(it->ring, it->handle, p.conn, p.psn))", "if (false)",
     ["queued_request_discarded_after_ack"]),
    ("backstop_ignores_highest", "src/tracker_model.cpp",
     "psn_distance(c.edge, c.highest_sent) >= (1u << 23)", "false",
     ["idle_connection_never_requested"]),
    ("backstop_early", "src/tracker_model.cpp",
     "if (m.ticks - c.trail_since < m.config.timeout_ticks) {", "if (false) {",
     ["idle_connection_never_requested"]),
    ("refresh_any_time", "src/tracker_model.cpp",
     "edge - c.last_update_edge < m.config.refresh_edges", "false",
     ["edge_refresh_after_programmed_time"]),
    ("parked_xoff_unchecked", "src/tracker_model.cpp",
     "if (!p.xoff_reported && !parked_xoff && age >", "if (false && age >",
     ["parked_age_and_eviction_rules"]),
    ("evict_most_recent", "src/tracker_model.cpp",
     "if (m.lines[i].valid && m.lines[i].last_use < line.last_use) {",
     "if (m.lines[i].valid && m.lines[i].last_use > line.last_use) {",
     ["quiet_25th_connection_filled", "parked_age_and_eviction_rules"]),
    ("fill_any_connection", "src/tracker_model.cpp",
     "if (!m.miss.empty() && m.miss.front().conn != conn) {", "if (false) {",
     ["parked_age_and_eviction_rules"]),
    ("replay_matched_as_new", "src/tracker_model.cpp",
     "if (!rec.replay) match_sent(rec, &pin_time);", "match_sent(rec, &pin_time);",
     ["quiet_25th_connection_filled"]),
    ("late_send_takes_handle", "src/tracker_model.cpp",
     "if (result.decision == DEC_NEW || result.decision == DEC_RESENT)",
     "if (result.decision != DEC_EARLY_ACK && !result.ack)",
     ["handle_release_only_on_removal"]),
    ("acked_set_narrow", "src/tracker_model.cpp",
     "if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < kWindow)",
     "if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < 1)",
     ["line_rate_feed"]),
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
