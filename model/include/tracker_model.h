#pragma once

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "tracker_frames.h"

namespace tracker {

enum RouteSource : unsigned { ROUTE_SCAN = 0, ROUTE_REFRESH = 1 };   // scan updates and bank requests, or the cache controller's input
enum WalkKind : unsigned { WALK_SILENCE = 1, WALK_LOST = 2 };
enum RewindReason : unsigned { RW_TIMEOUT = 0, RW_PATH_SILENCE = 1, RW_LOST_LINK = 2, RW_EARLY = 3 };
enum DrainAction : unsigned { DRAIN_REPLAY = 0, DRAIN_SRAM = 1, DRAIN_BEHIND = 2, DRAIN_PROTOCOL = 3 };
enum LaneTarget : unsigned { LANE_BANK = 0, LANE_PARKED = 1, LANE_DIRECT = 2 };   // direct: the cache controller's rewind port

// Edges count rising edges of core_clk. Times (event sent, transmit) are in one time base
// chosen by the testbench, for example ps.

struct ModelConfig {
    bool track_sent = true;              // every steering record must match an on_event_sent
    unsigned errors_printed = 10;
    uint64_t update_latency_limit = 0;   // ACK at the pins to update at the pins, 0 = unchecked

    // Timeout, request, cache and SRAM half. Off: the built main path, where steering stamps
    // dispatched sends from a wrapping counter per link.
    bool timeout_units = false;
    bool release_records = false;        // the managers' applied releases are fed (on_release)
    unsigned handle_timeout = 25;        // ticks; the setting names are the registers'
    unsigned path_silence = 50;
    unsigned trail_timeout = 50;
    unsigned edge_refresh = 250;
    unsigned park_age = 25;
    unsigned evict_idle = 11;
    unsigned timeout_slack_ticks = 2;    // a due timeout, walk or backstop later than this is an error
    unsigned credits = 8;                // requests in flight per carrying link
    unsigned issue_credits = 6;          // of them, rewinds and checks the arbiter may issue
    uint64_t record_lag_edges = 16;      // a registered status or a read may be this stale
    uint64_t rx_entry_time = 0;          // pins to receive FIFO, for the drain before a lost-link walk
    uint64_t lost_window_edges = 8192;   // reports with bit 42 honoured this long after the link is up again
    uint64_t lost_window_lag = 4;        // edges the RTL's honour window may lag the link_lost and link_up taps
};

// COMMIT MONITOR RECORDS
struct SteerRecord {
    uint64_t edge = 0;
    unsigned link = 0;
    uint64_t event = 0;
    unsigned outcome = OUT_DISPATCHED;
    uint32_t edge_used = 0;
    unsigned line = 0;
    bool replay = false;                 // built main path only: a parked event replayed after its fill
    uint64_t pop_edge = 0;               // the receive FIFO was read, 0 = edge
};

struct AllocRecord {                     // steering's line allocation, in allocation order
    uint64_t edge = 0;
    unsigned line = 0;
    unsigned conn = 0;
};

struct CommitRecord {
    uint64_t edge = 0;
    unsigned bank = 0;                   // 4 = the cache controller's SRAM path
    BankOp op;
    unsigned decision = DEC_NEW;
    uint32_t old_data = 0;
    uint32_t new_data = 0;
    unsigned ecc = ECC_CLEAN;
};

struct ScanReadRecord {
    uint64_t edge = 0;
    unsigned line = 0;
};

struct SweepRecord {
    uint64_t edge = 0;
    unsigned line = 0;
    uint32_t old_edge = 0;
    uint32_t new_edge = 0;
    unsigned link = 0;
};

struct RouteRecord {
    uint64_t edge = 0;
    unsigned preferred = 0;
    unsigned chosen = 0;
    uint64_t payload = 0;
    unsigned link_up = 0xF;              // bit k set when link k is up
    unsigned ring = 0;                   // requests: the new ring and handle
    unsigned handle = 0;
    unsigned source = ROUTE_SCAN;
    int moved_from = -1;                 // an unsent payload moved off a link that went down
};

struct TransmitRecord {
    uint64_t time = 0;
    unsigned link = 0;
    uint64_t payload = 0;
};

// TIMEOUT, REQUEST, CACHE AND SRAM RECORDS
struct TickRecord {
    uint64_t edge = 0;
    bool age = true;                     // age_tick with it (no link that is up held in XOFF)
};

struct TakeRecord {                      // a ring's take port
    uint64_t edge = 0;
    unsigned ring = 0;
    unsigned handle = 0;
    unsigned conn = 0;
    unsigned slot = 0;                   // PSN[10:0]
    unsigned path = 0;                   // path in plane, 4 bits
    bool rewind = false;
    unsigned lane = 0;                   // 0..3 event lanes, 4 the rewind lane
};

struct ReleaseRecord {                   // a done bit set by a manager
    uint64_t edge = 0;
    unsigned ring = 0;
    unsigned handle = 0;
};

struct CandidateRecord {                 // cand_valid and cand_ready
    uint64_t edge = 0;
    unsigned ring = 0;
    unsigned handle = 0;
    unsigned conn = 0;
    unsigned slot = 0;
    unsigned path = 0;                   // {plane, path in plane}
    bool whole = false;
    unsigned reason = 0;
    uint64_t written = 0;                // queue write, when the record comes later than that edge
};

struct WalkRecord {                      // a silence walk queued, or lost_walk
    uint64_t edge = 0;
    unsigned ring = 0;
    unsigned kind = WALK_SILENCE;
    unsigned path = 0;                   // silence: the path, 6 bits
    unsigned head = 0;                   // head recorded at the start
    uint64_t mark_time = 0;              // lost: pin time at which the receive FIFOs were marked
};

struct PathRecord {                      // steering's path_send and path_ack, bit n for path n
    uint64_t edge = 0;
    uint64_t sends = 0;
    uint64_t acks = 0;
};

struct RewindLaneRecord {                // steering took a REWIND or CHECK, new ring and handle filled in
    uint64_t edge = 0;
    BankOp op;
    unsigned target = LANE_BANK;
    uint64_t queue_edge = 0;             // handed to its bank queue, the buffer or the direct port; 0 = edge
    uint64_t issue_edge = 0;             // a CHECK: the rewind arbiter took it from its source; 0 = unknown
    bool lost = false;                   // a CHECK of the lost-report queue, not of the walker
};

struct DrainRecord {                     // the drain engine took the miss buffer's head
    uint64_t edge = 0;
    BankOp op;
    unsigned action = DRAIN_REPLAY;
    bool direct = false;                 // taken from the direct rewind port instead
};

struct MapRecord {
    uint64_t edge = 0;
    bool insert = false;                 // insert, else remove
    unsigned line = 0;
    unsigned conn = 0;
    uint32_t edge_psn = 0;
};

struct CheckRecord {                     // request check result in the scheduler
    uint64_t edge = 0;
    uint64_t payload = 0;
    unsigned ring = 0;
    unsigned handle = 0;
    unsigned link = 0;                   // transmit link about to take it
    bool kept = false;
};

struct DiscardRecord {                   // a request popped without being sent (XOFF, training, link down)
    uint64_t time = 0;
    unsigned link = 0;
    uint64_t payload = 0;
};

// LOST-REPORT RECORDS
struct LostTakeRecord {                  // lost_take: a receive FIFO's head taken into the lost-report queue
    uint64_t edge = 0;
    unsigned link = 0;
    uint64_t event = 0;
};

struct LostOpRecord {                    // lost_valid and lost_ready, or lost_drop, with its op
    uint64_t edge = 0;
    BankOp op;
};


struct RingStatus {
    unsigned live = 0;
    unsigned span = 0;           // distance from the oldest live handle to the head
    unsigned head = 0;           // next handle taken
    unsigned room = 0;
    bool has_tail = false;
    unsigned tail = 0;           // oldest live handle
};

struct ModelStats {
    uint64_t events_sent = 0, events_lost = 0, steered = 0, dispatched = 0, behind = 0, protocol = 0, parked = 0;
    uint64_t commits = 0, decisions[kDecisions] = {}, anomalies = 0, ecc_corrected = 0, ecc_uncorrectable = 0;
    uint64_t scan_reads = 0, sweeps = 0, updates = 0, routes = 0, transmitted = 0;
    uint64_t rewinds = 0, early_rewinds = 0, requests = 0, requests_discarded = 0, evictions = 0, fills = 0;
    uint64_t handle_reuses = 0;          // live handle taken again by the plain allocation counter
    uint64_t max_update_latency = 0;
    uint64_t acked_after_check = 0;   // kept with an ACK committed at or after the accept edge
    uint64_t takes = 0, hand_backs = 0, candidates[4] = {}, rewind_lane = 0, rewinds_parked = 0;
    uint64_t drained[4] = {}, rebuilt = 0, refreshes = 0, edge_resends = 0, tx_discards = 0;
    uint64_t requests_per_link[kLinks] = {};
    uint64_t orphans = 0, rewinds_direct = 0;
    uint64_t no_handle = 0;              // sends accepted without a handle after waiting for room
    uint64_t last_lost_request_edge = 0;   // commit of the last request of a lost-link walk
    uint64_t lost_taken = 0, lost_issued = 0, lost_dropped = 0, lost_checks = 0, lost_requests = 0;
    uint64_t lost_ignored = 0;           // sends with bit 42 that went to steering
};

class TrackerModel {
public:
    explicit TrackerModel(const ModelConfig& config = ModelConfig());
    ~TrackerModel();
    TrackerModel(const TrackerModel&) = delete;
    TrackerModel& operator=(const TrackerModel&) = delete;

    // STIMULUS
    void on_event_sent(uint64_t time, unsigned link, uint64_t event);
    void on_lost_event(unsigned link, uint64_t event);   // corrupted by the testbench or lost in a reset

    // COMMIT MONITOR, fed in edge order; records of one edge may come in any order
    void on_alloc(const AllocRecord& record);            // allocation records make line choice exact
    void on_steer(const SteerRecord& record);
    void on_commit(const CommitRecord& record);
    void on_scan_read(const ScanReadRecord& record);
    void on_sweep(const SweepRecord& record);
    void on_route(const RouteRecord& record);
    void on_transmit(const TransmitRecord& record);      // pins, any order against the core records
    void flush();                                        // apply the records held for the current edge

    // TIMEOUT, REQUEST, CACHE AND SRAM RECORDS, in edge order with the records above
    void on_tick(const TickRecord& record);
    void on_take(const TakeRecord& record);
    void on_release(const ReleaseRecord& record);        // only with ModelConfig::release_records
    void on_candidate(const CandidateRecord& record);
    void on_walk(const WalkRecord& record);
    void on_path(const PathRecord& record);              // optional, else sends and ACKs come from takes and steering
    void on_rewind_lane(const RewindLaneRecord& record);
    void on_drain(const DrainRecord& record);
    void on_map(const MapRecord& record);
    void on_check(const CheckRecord& record);
    void on_discard(const DiscardRecord& record);        // pins side, like on_transmit
    void set_need_room(uint64_t edge, unsigned ring, bool waiting);
    void set_send_held(uint64_t edge, unsigned ring, bool held);   // a send with room_send in its lane's resolve stage
    void set_line_behind(uint64_t edge, unsigned line, bool flagged);   // steering's parked-behind flag
    void set_xoff_held(uint64_t edge, bool held);        // any link that is up held in XOFF by us
    void set_link_up(uint64_t edge, unsigned link, bool up);   // the scheduler's route_live
    void on_link_dead(uint64_t edge, unsigned link);          // link_dead, after the routes of the edge before
    void set_timers(uint64_t edge, const ModelConfig& timers);  // timer registers written by the host
    void set_parked_xoff(uint64_t edge, bool on);

    // LOST REPORTS
    void on_link_lost(uint64_t edge, unsigned link);     // link_lost pulse of a receive link
    void set_receive_up(uint64_t edge, unsigned link, bool up);   // link_up of a receive link
    void set_lost_window(uint64_t edge, unsigned planes);   // the RTL's lost_window, on every change
    void on_lost_take(const LostTakeRecord& record);
    void on_lost_issue(const LostOpRecord& record);      // the rewind arbiter took the queue's CHECK
    void on_lost_drop(const LostOpRecord& record);       // a report dropped as outside the window
    void advance(uint64_t edge);                         // runs the time-based checks up to this edge

    // END OF RUN
    bool finish();
    bool ok() const;
    const std::vector<std::string>& errors() const;
    void print_errors(FILE* out) const;
    void print_summary(FILE* out) const;

    // QUERIES
    const ModelStats& stats() const;
    uint32_t connection_edge(unsigned conn) const;
    Slot slot(unsigned conn, uint32_t psn) const;
    int line_of(unsigned conn) const;                    // -1 when not cached
    int connection_of(unsigned line) const;              // -1 when the line is free
    uint32_t first_unacked(unsigned conn) const;         // first unacked PSN at or after the edge
    size_t parked_count() const;
    size_t expected_pending(unsigned conn, unsigned link) const;   // payloads still owed at the pins
    RingStatus ring_status(unsigned ring) const;
    bool handle_live(unsigned ring, unsigned handle) const;
    unsigned credits_in_flight(unsigned link) const;
    uint32_t highest_sent(unsigned conn) const;
    size_t fill_demands() const;
    size_t requests_pending() const;                     // made by a commit, not yet checked
    size_t lost_reports_pending() const;                 // taken into the lost-report queue, not yet checked or dropped
    bool lost_window(unsigned plane, uint64_t edge) const;

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

}  // namespace tracker
