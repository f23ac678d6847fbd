#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "link_model.h"
#include "pin_events.h"
#include "trace_reader.h"
#include "tracker_model.h"

namespace tb {

// Core-domain signals as they stood during the cycle that ends at one rising edge of core_clk.
struct CoreSample {
    bool core_rst = true;
    bool tx_rst_left = true, tx_rst_right = true;
    unsigned link_up = 0, route_live = 0, link_dead = 0, link_lost = 0, fifo_xoff = 0, peer_xoff = 0, send_training = 0, bank_ready = 0;
    unsigned peer_retrain = 0;
    bool units_ready = false;
    bool miss_xoff = false;
    unsigned miss_count = 0;
    unsigned ev_valid = 0, ev_ready = 0;
    uint64_t ev_data[4] = {};
    unsigned steer_take = 0;
    unsigned steer_outcome[4] = {};
    uint32_t steer_edge[4] = {};
    unsigned steer_line[4] = {};
    unsigned steer_bank_valid = 0;
    bool alloc_valid = false;
    unsigned alloc_line = 0, alloc_conn = 0;
    bool edge_valid = false;
    unsigned edge_line = 0;
    uint32_t edge_psn = 0;
    unsigned bank_valid = 0;
    uint32_t bank_op[11] = {};
    unsigned decision[4] = {};
    uint32_t old_data[4] = {}, new_data[4] = {};
    unsigned ecc[4] = {};
    unsigned ack_valid = 0, ack_line[4] = {}, ack_link[4] = {};
    unsigned release_valid = 0, release_ring[4] = {}, release_handle[4] = {};
    bool scan_read = false;
    unsigned scan_read_line = 0;
    bool sweep = false;
    unsigned sweep_line = 0, sweep_link = 0;
    uint32_t sweep_old = 0, sweep_new = 0;
    bool upd_valid = false, upd_ready = false;
    unsigned upd_conn = 0, upd_link = 0;
    uint32_t upd_psn = 0;
    bool route = false;
    unsigned route_link = 0;
    uint64_t route_payload = 0;
    unsigned tx_upd_valid = 0, tx_upd_ready = 0, tx_req_valid = 0, tx_req_ready = 0, tx_queue_rst = 0;
    uint64_t tx_upd_payload[4] = {};

    // timeout managers, rewind lane, cache and request check
    bool park_xoff = false;
    unsigned xoff_to_peer = 0, need_room = 0, send_held = 0, line_behind = 0;
    bool rw_valid = false, rw_parked = false, rw_direct = false, check_issue = false;
    uint32_t rw_op[3] = {};
    bool mb_pop = false, mb_take = false;
    uint32_t mb_op[3] = {}, mb_pop_op[3] = {};
    unsigned drain_action = 0;
    bool direct_pop = false, direct_take = false;   // the direct rewind port, decided like mb_take
    uint32_t direct_pop_op[3] = {};
    bool sp_valid = false;
    uint32_t sp_op[3] = {};
    unsigned sp_decision = 0, sp_ecc = 0, sp_window = 0;
    uint32_t sp_old = 0, sp_new = 0;
    bool tick = false, age_tick = false;
    unsigned take_valid = 0, take_rewind = 0;
    unsigned head[4] = {}, take_conn[4] = {}, take_slot[4] = {}, take_path[4] = {};
    unsigned ring_release = 0;               // two bits per ring
    unsigned ring_release_handle[8] = {};
    unsigned cand_take = 0;
    unsigned cand_push = 0;          // a manager wrote its candidate queue
    unsigned cand_handle[4] = {}, cand_conn[4] = {}, cand_slot[4] = {}, cand_path[4] = {}, cand_reason[4] = {};
    unsigned cand_whole = 0;
    unsigned silence_start = 0, silence_paths[4] = {};
    uint64_t path_send = 0, path_ack = 0;   // steering's path pulses
    unsigned lost_walk = 0;
    unsigned rx_write_reset = 0;     // receive link k has drained its FIFO and holds its write side
    bool mark_pulse = false;
    bool map_remove = false, map_insert = false;
    unsigned map_remove_line = 0, map_insert_line = 0, map_insert_conn = 0;
    uint32_t map_insert_edge = 0;
    bool evict_start = false, evict_end = false;
    unsigned evict_line = 0;
    bool ref_take = false;           // the scheduler took a refresh from the cache controller
    unsigned ref_conn = 0;
    uint32_t ref_psn = 0;
    unsigned route_ring = 0, route_handle = 0, route_from = 0, route_preferred = 0;
    bool route_moved = false, route_refresh = false;
    bool check = false, check_keep = false;
    unsigned check_link = 0, check_ring = 0, check_handle = 0;
    uint64_t check_payload = 0;

    // lost-report queue
    unsigned lost_take = 0;          // FIFO k's head went to the queue instead of steering
    bool lost_valid = false, lost_ready = false, lost_drop = false;
    uint32_t lost_op[3] = {}, lost_drop_op[3] = {};
    unsigned lost_window = 0;
};

// A core reset retires the reference model, and the checker asks for a fresh one.
using ModelFactory = std::function<tracker::TrackerModel*()>;

struct CheckerOptions {
    uint64_t latency_limit = 1500000000;     // fs
    bool verbose = false;
    unsigned errors_printed = 20;
    bool timeout_units = true;               // feed the timeout, request, cache and SRAM records
};

class Checker : public EngineListener {
public:
    Checker(tracker::TrackerModel* model, const Trace* trace, const CheckerOptions& options);

    void attach(unsigned link, Engine* engine) { engines_[link] = engine; }
    void set_model_factory(ModelFactory factory) { factory_ = std::move(factory); }
    void add_pin_event(const PinEvent& pin) { pins_.push_back(pin); }
    void set_origin(uint64_t origin);
    bool started() const { return origin_ != kNever; }

    // ENGINES
    void on_event_sent(unsigned link, const WireEvent& event) override;
    void on_outbound(const WireFrame& frame) override;
    void on_outbound_unheard(const WireFrame& frame) override;
    void on_error(const std::string& text) override { fail("%s", text.c_str()); }

    // MONITOR
    void on_core_edge(uint64_t edge, uint64_t now, const CoreSample& s);
    void on_rx_frame(unsigned link, bool valid, bool good, bool event);
    void on_tx_frame(unsigned link, uint64_t frame);
    void on_tx_discard(unsigned link, uint64_t payload, uint64_t now);
    void set_fabric(class Fabric* fabric) { fabric_ = fabric; }
    void note_flip() { flips_++; }
    void add_note(const std::string& text) { notes_.push_back(text); }
    void set_timers(const tracker::ModelConfig& timers);   // a timer register written by the trace
    // TICK, HANDLE_TIMEOUT and PARK_AGE in force in the core from this time on
    void note_timers(uint64_t now, uint64_t tick, unsigned handle_timeout, unsigned park_age);
    void on_sram_access(uint64_t now, uint32_t addr, bool write);
    // Sends, ACKs, timeouts and rewinds of a path since the last core reset, counted from the
    // records the model is fed, as the path health counters count them.
    uint32_t path_count(unsigned path, unsigned field) const { return path_counts_[path & 63][field & 3]; }
    int cached_line(unsigned conn) const;
    bool evicting() const { return evict_started_at_ != kNever; }
    int evicted_conn() const { return evict_conn_; }   // of the running or the last eviction
    void on_tx_reset(unsigned side);
    void on_tx_pins(uint64_t now, bool rst_left, bool rst_right, unsigned clock_pins, unsigned lanes);

    // END OF RUN
    // After the end nothing new is recorded, and the run goes on only until the payloads already
    // routed have reached the pins.
    void close() { closing_ = true; }
    bool settled() const;
    void finish(uint64_t now, const CoreSample& last);
    bool ok() const { return failures_ == 0; }
    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void report(FILE* out, uint64_t now) const;
    void set_clocks(const std::string& text) { clocks_ = text; }
    void set_run(double simulated_us, double wall_s, uint64_t seed)
    {
        char text[120];
        snprintf(text, sizeof text, "%.3f us simulated in %.1f s, seed %llu", simulated_us, wall_s,
                 (unsigned long long)seed);
        run_ = text;
    }

private:
    struct Sent {
        uint64_t word = 0;
        unsigned link = 0;
        uint64_t t_first = 0, t_last = 0;
        bool bad_crc = false;
        bool first = false;
        int line = 0;
        uint64_t taken_at = 0;
        uint64_t taken_edge = 0;          // the receive FIFO was read
        int state = 0;                    // 0 on the wire, 1 taken from the FIFO, 2 lost
        bool diverted = false;            // taken into the lost-report queue, never steered
        bool parked = false;              // parked in the miss buffer at steering
        bool cached = false;              // its connection had a line when the frame began at the pins
        bool behind = false;              // parked while its connection had a line
        std::string cause;
        unsigned epoch = 0;               // core resets before it was sent
        uint64_t committed_at = 0;
    };
    struct Owed {                         // a routed payload owed at the pins of its link
        uint64_t payload = 0;
        bool written = false;             // taken by the transmit link's queue
        bool flushable = false;           // in that queue when it was reset
        uint64_t reset_at = 0;            // time of that reset
        uint64_t routed_at = 0;           // its route record, or that of its last move
        bool moved = false;               // routed again off a link that stopped being live
        bool refresh = false;             // from the refresh input
    };
    struct LinkOrder {                    // furthest update of a connection that left on one link
        bool seen = false;
        uint32_t edge = 0;
        uint64_t at = 0, routed_at = 0;   // end of its frame at the pins, its route record
        bool refresh = false;
    };
    struct PendingRefresh {               // taken by the scheduler, not yet routed
        unsigned conn = 0;
        uint32_t psn = 0;
    };
    struct Flushed {
        unsigned link = 0;
        uint64_t payload = 0;
        uint64_t at = 0;
        const char* reason = "";
        bool short_edge = false;          // the edge at the pins stops below the connection's edge
        unsigned epoch = 0;
    };
    struct CoreReset {
        uint64_t assert_at = 0, release_at = kNever;
        uint64_t release_edge = 0, ready_edge = 0, ready_at = kNever;
        uint64_t drained_at = kNever;     // every receive FIFO empty after the banks cleared
        uint64_t units_at = kNever;       // handle rings and connection contexts cleared
        uint64_t checked = 0;             // edge moves after that, held to the latency bound
        uint64_t wire = 0, steering = 0, uncommitted = 0, unrouted = 0, flushed = 0, left = 0;
        std::unordered_set<std::string> high;   // signals reported high during this reset
    };
    struct QueueReset {
        unsigned link = 0;
        uint64_t assert_edge = 0, release_edge = 0;
        bool first_write = false;         // an update was written in the first cycle after the reset
        uint64_t first_payload = 0;
        uint64_t pins_at = 0;             // the first payload frame at the pins after the reset
        uint64_t pins_payload = 0;
        bool at_pins = false;
    };
    struct Dispatched {
        size_t sent = 0;
        tracker::BankOp op;
        uint64_t edge = 0;
    };
    struct ConnTrack {
        std::unordered_set<uint32_t> acked;
        std::vector<uint64_t> ack_time;   // pin time of the ACK that first acked each PSN
        std::unordered_map<uint32_t, uint64_t> ack_edge;   // edge of that ACK's commit
        std::vector<size_t> ack_event;
        std::vector<uint64_t> enable;     // time at which the edge could first pass each PSN
        std::vector<size_t> enable_event;
        uint32_t frontier = 0;            // first PSN not acked
        uint32_t delivered = 0;           // highest edge seen at the pins
        uint32_t highest_acked = 0;
        bool any_ack = false;
        bool cached = false;
        LinkOrder order[4];
    };
    struct Listed {                       // one edge move of the listed ACKs
        unsigned conn = 0;
        uint32_t from = 0, to = 0;
        size_t ack = ~size_t(0);
        unsigned link = 0;
        uint64_t latency = 0;
        bool held = false;
    };
    struct Latency {
        uint64_t value = 0;
        unsigned conn = 0;
        uint32_t psn = 0;
        size_t ack = ~size_t(0);
        unsigned link = 0;
        uint64_t update_end = 0;
    };

    ConnTrack& track(unsigned conn) { return conns_[conn & 0x3FF]; }
    void take_event(unsigned link, uint64_t word, bool diverted);
    void begin_core_reset(uint64_t edge, uint64_t now);
    void check_quiet(const CoreSample& s);
    void check_queues(const CoreSample& s);
    uint64_t next_request_take(unsigned link, uint64_t payload);
    void flush_owed(unsigned link, const Owed& owed, const char* reason);
    bool tx_only_reset(unsigned side) const;
    bool flush_covers(unsigned conn, uint32_t psn) const;
    void lose(size_t index, const std::string& cause);
    void commit(unsigned bank, const tracker::BankOp& op, unsigned decision);
    void check_commit_outputs(const CoreSample& s, unsigned bank, const tracker::CommitRecord& rec);
    void advance_frontier(unsigned conn);
    void note_ack(unsigned conn, uint32_t psn, size_t index, unsigned decision);
    void pin_update(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, bool moved);
    void check_order(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, const Owed& owed);
    void follow_refreshes(const CoreSample& s);
    std::string describe(size_t index) const;
    std::string ack_fate(unsigned conn, uint32_t psn) const;
    void check_served(const CoreSample& last);
    void check_drain_moves(uint64_t now, const CoreSample& s);
    void check_park_age(uint64_t now, const CoreSample& s);

    void feed_timeout_records(uint64_t edge, uint64_t now, const CoreSample& s);
    void defer(uint64_t edge, std::function<void(tracker::TrackerModel&)> apply);
    void release(uint64_t up_to);
    void commit_other(unsigned bank, const tracker::BankOp& op, unsigned decision);

    tracker::TrackerModel* model_;
    class Fabric* fabric_ = nullptr;
    const Trace* trace_;
    CheckerOptions options_;
    Engine* engines_[4] = {};
    uint64_t origin_ = kNever;
    uint64_t failures_ = 0;
    uint64_t edge_ = 0;
    uint64_t now_ = 0;

    std::vector<Sent> sent_;
    std::deque<size_t> wire_[4];          // sent, not yet taken or lost, in send order
    std::deque<size_t> steer_queue_[4];   // taken at the FIFO, waiting for the steering record
    std::deque<Dispatched> dispatched_[4];
    std::deque<std::pair<uint64_t, unsigned>> route_queue_;
    std::deque<Owed> pin_queue_[4];       // routed updates owed at the pins of each link
    std::deque<uint64_t> req_queue_[4];   // routed requests owed at the pins, or discarded
    std::vector<ConnTrack> conns_ = std::vector<ConnTrack>(1024);
    int line_conn_[24];
    int line_leaving_[24];                // connection removed from the line, until the next insertion
    struct Published {
        uint32_t value;
        uint64_t edge;
    };
    std::vector<Published> published_[24];   // edge values broadcast to steering, per line
    size_t used_[4][24] = {};                 // index of the last value each link used
    unsigned last_link_up_ = 0;
    unsigned link_up_history_[4] = {};    // link_up at this edge and the three before
    unsigned route_live_history_[4] = {}; // the scheduler's routing status, likewise
    bool last_miss_xoff_ = false;
    unsigned last_fifo_xoff_ = 0, last_training_ = 0;
    uint64_t out_training_at_origin_[4] = {};
    uint64_t miss_xoff_at_ = kNever;
    bool miss_expect_[2] = {};

    // COUNTS
    uint64_t sent_count_ = 0, taken_count_ = 0, lost_count_ = 0, bad_crc_sent_ = 0;
    uint64_t outcome_count_[4] = {};
    uint64_t commits_ = 0, decisions_[16] = {};
    uint64_t sweeps_ = 0, routes_ = 0, pin_updates_ = 0, pin_requests_ = 0;
    uint64_t rx_frames_[4] = {}, rx_good_[4] = {}, rx_event_[4] = {}, bad_crc_link_[4] = {};
    unsigned tx_training_[4] = {};
    bool tx_trained_[4] = {};
    uint64_t taken_in_traffic_ = 0;
    uint64_t first_take_ = kNever, last_take_ = 0;
    std::vector<uint64_t> take_bins_;     // events taken per microsecond of traffic
    std::vector<std::pair<unsigned, uint32_t>> holes_seen_;
    long parked_expected_ = -1;
    size_t stalled_ = 0;
    std::string clocks_, run_;
    Latency worst_, worst_held_, worst_behind_, worst_evicted_;
    uint64_t behind_samples_ = 0;         // edge moves of ACKs parked behind a flagged line
    uint64_t evicted_samples_ = 0;        // and of ACKs whose connection lost its line before steering
    std::string worst_held_reason_;
    std::vector<uint64_t> latency_windows_;
    uint64_t latency_samples_ = 0, held_samples_ = 0;
    uint64_t xoff_at_origin_[4] = {};
    std::unordered_map<std::string, uint64_t> lost_causes_;

    // RESETS
    ModelFactory factory_;
    std::vector<PinEvent> pins_;
    unsigned epoch_ = 0;
    bool prev_core_rst_ = true;
    std::vector<CoreReset> core_resets_;
    bool reset_seen_[4] = {};             // the receive side of the link was reset by the core
    uint64_t retired_errors_ = 0;
    tracker::ModelStats retired_stats_;
    std::vector<Flushed> flushed_;
    std::deque<Owed> stale_[4];           // owed at the pins when the core reset, may still leave
    std::vector<QueueReset> queue_resets_;
    size_t open_queue_reset_[4] = {~size_t(0), ~size_t(0), ~size_t(0), ~size_t(0)};
    unsigned prev_queue_rst_ = 0xF;
    unsigned tx_resets_[2] = {};
    bool tx_rst_level_[2] = {true, true};
    bool tx_pins_reported_[2] = {};
    bool link_up_fell_[4] = {};
    bool tx_ready_reported_[2] = {};
    std::unordered_set<std::string> power_up_high_;
    uint64_t relinks_at_origin_[4] = {};
    std::vector<size_t> first_events_;

    // TIMEOUT HALF
    unsigned last_route_live_ = 0, last_xoff_held_ = 0, last_need_room_ = 0, last_send_held_ = 0;
    unsigned last_lane_take_ = 0, last_line_behind_ = 0;
    unsigned held_ended_ = 0;             // per ring, a held send ended without a take
    bool last_park_xoff_ = false, levels_fed_ = false;
    uint64_t mark_time_ = 0;
    std::multimap<uint64_t, std::function<void(tracker::TrackerModel&)>> deferred_;   // records by edge
    uint64_t released_ = 0;               // records up to this edge have gone to the model
    std::deque<std::pair<uint64_t, unsigned>> rewind_takes_[4];   // edge and handle of rewind takes
    struct CheckIssue {                   // the rewind arbiter took a CHECK of the walker or the lost-report queue
        uint64_t edge = 0;
        bool lost = false;
        tracker::BankOp op;
    };
    std::deque<CheckIssue> check_issues_;
    unsigned last_link_up_fed_ = 0, last_lost_window_ = 0;
    bool lost_levels_fed_ = false;
    uint64_t lost_taken_ = 0, lost_issued_ = 0, lost_dropped_ = 0, lost_steered_ = 0;
    std::deque<uint64_t> candidate_pushes_[4];                     // edges of candidates still queued
    uint64_t candidate_last_[4] = {};                              // edge of the last candidate record
    bool loss_open_[4] = {};                                        // lost, not yet up again
    std::deque<std::pair<uint64_t, tracker::BankOp>> pops_waiting_;   // miss-buffer pops without a decision
    std::deque<std::pair<uint64_t, tracker::BankOp>> direct_waiting_; // direct-port pops, likewise
    std::deque<std::pair<unsigned, tracker::BankOp>> drops_waiting_;  // drain drops before their window commit
    uint64_t late_rewinds_ = 0, late_drains_ = 0, late_candidates_ = 0;
    uint64_t last_drain_at_ = 0;                                     // edge of the last drain record
    uint64_t park_xoff_raised_ = 0;
    uint64_t evictions_ = 0;
    uint64_t evict_started_at_ = kNever;
    int evict_conn_ = -1;
    std::vector<std::pair<unsigned, uint64_t>> eviction_times_;   // line, duration fs
    struct TableUse {
        uint64_t first_write = kNever, last = 0;
        uint64_t reads = 0, writes = 0;
    };
    struct Move {                         // one evict and fill, as the SRAM saw it
        unsigned line = 0;
        int evicted = -1, filled = -1;
        bool ended = false, done = false;
        uint64_t ended_at = 0;
        std::map<unsigned, TableUse> tables;
    };
    std::vector<Move> moves_;
    std::vector<std::string> move_notes_;
    void finish_move(Move& move);

    // Fill demands and the parked-age XOFF
    struct Demand {
        unsigned conn = 0;
        uint64_t raised = 0;
    };
    std::deque<Demand> demands_;          // oldest first
    std::vector<uint32_t> context_edge_ = std::vector<uint32_t>(1024, 0);
    uint32_t lines_moving_ = 0;           // removed from the map, not yet inserted
    uint64_t head_since_ = kNever;        // the oldest demand, with no line moving, since this time
    bool head_due_ = false, head_xoff_ = false, head_late_ = false;   // of that demand
    uint64_t demands_raised_ = 0, park_xoff_due_ = 0, park_xoff_late_ = 0, park_xoff_worst_ = 0;
    bool park_xoff_seen_ = false;

    // Handle timeouts against the take of their handles
    struct TimerSpan {
        uint64_t from = 0, tick = 0;
        unsigned handle = 0, park_age = 0;
    };
    struct TimeoutDue {
        uint64_t taken_at = 0;
        unsigned ring = 0, handle = 0;
    };
    std::vector<TimerSpan> timer_spans_;
    std::vector<uint64_t> take_time_ = std::vector<uint64_t>(4 << 14, kNever);   // ring, handle
    std::unordered_map<uint32_t, std::deque<TimeoutDue>> timeouts_due_;         // {conn, slot}
    std::unordered_map<uint64_t, std::deque<uint64_t>> request_takes_[4];       // kept requests, take of their handle
    uint64_t timeout_requests_ = 0, early_timeouts_ = 0;
    uint64_t earliest_timeout_ = kNever, earliest_timeout_bound_ = 0;
    std::deque<size_t> parked_[1024];     // parked events per connection, waiting for the drain
    uint64_t flips_ = 0;
    uint64_t engine_resends_ = 0;         // resends the engines made on our requests or edge repeats
    size_t first_resend_ = ~size_t(0);
    uint64_t drain_moved_at_ = kNever;    // last drain decision, or an empty miss buffer
    bool drain_stalled_ = false;
    bool closing_ = false;
    std::unordered_set<uint64_t> moved_;  // updates moved off a link that stopped being live
    uint64_t first_write_missed_[2] = {};
    std::vector<std::string> notes_;
    uint64_t reasons_[4] = {};
    uint32_t path_counts_[64][4] = {};
    uint64_t pops_ = 0;                   // miss-buffer pops, ahead of their drain records
    uint64_t ticks_ = 0, takes_ = 0, candidates_ = 0, rewinds_ = 0, drains_ = 0, checks_ = 0, kept_ = 0;
    uint64_t sram_commits_ = 0, discards_ = 0, acked_requests_ = 0;
    struct ConcurrentAck {
        unsigned conn;
        uint32_t psn;
        uint64_t accept, acked;
    };
    std::vector<ConcurrentAck> concurrent_acks_;

    // PACKETS LOST WITH A BAD-FRAME RUN
    struct LostTrack {
        uint64_t loss = 0;                // fs after the origin
        int line = 0;
        unsigned requests = 0;            // at the pins from the loss on, before an ACK of it was on the wire
        uint64_t first_request = 0;
        bool acked = false;
    };
    std::map<uint64_t, LostTrack> lost_sends_;   // {conn, psn}
    uint64_t lost_bound_ = 1000000 * kFsPerNs;

    // UPDATE ORDER ON A LINK
    uint64_t order_compared_ = 0, order_moved_ = 0, order_behind_ = 0;
    std::deque<PendingRefresh> refreshes_;   // in the scheduler, oldest first
    uint64_t refreshes_taken_ = 0, refreshes_overtaken_ = 0;
    long overtaken_expected_ = -1;

    // LISTED EDGE MOVES
    uint64_t list_from_ = kNever;         // fs after the origin
    long list_count_ = -1;
    uint32_t list_step_ = 0;
    std::vector<Listed> listed_;
};

}  // namespace tb
