#pragma once

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "tracker_frames.h"

namespace tracker {

// Edges count rising edges of core_clk. Times (event sent, transmit) are in one time base
// chosen by the testbench, for example ps.

struct ModelConfig {
    bool track_sent = true;              // every steering record must match an on_event_sent
    unsigned errors_printed = 10;
    uint64_t update_latency_limit = 0;   // ACK at the pins to update at the pins, 0 = unchecked

    // later units, off until the RTL builds them
    bool timeout_units = false;          // handle rings with room checks and early rewinds
    unsigned timeout_ticks = 8;          // handle age that times out, in coarse ticks
    unsigned timeout_slack_ticks = 1;    // a live handle older than timeout + slack is overdue
    uint64_t refresh_edges = 0;          // edge refresh allowed after this long without an update
    uint64_t idle_evict_edges = 0;       // a line is evictable after this long without an event
    uint64_t parked_age_limit = 0;       // 0 = parked-event age unchecked
    uint64_t parked_slack_edges = 0;     // allowance for XOFF and fill after the age limit
};

// COMMIT MONITOR RECORDS
struct SteerRecord {
    uint64_t edge = 0;
    unsigned link = 0;
    uint64_t event = 0;
    unsigned outcome = OUT_DISPATCHED;
    uint32_t edge_used = 0;
    unsigned line = 0;
    bool replay = false;                 // a parked event replayed after its fill
};

struct AllocRecord {                     // steering's line allocation, in allocation order
    uint64_t edge = 0;
    unsigned line = 0;
    unsigned conn = 0;
};

struct CommitRecord {
    uint64_t edge = 0;
    unsigned bank = 0;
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
};

struct TransmitRecord {
    uint64_t time = 0;
    unsigned link = 0;
    uint64_t payload = 0;
};

// LATER UNITS
enum RewindReason : unsigned {
    RW_TIMEOUT = 0,        // ring tail aged out (a rewound slot aged out is a repeated request)
    RW_PATH_SILENCE = 1,   // whole-path silence walk, acts only where the slot path matches
    RW_LOST_LINK = 2,      // walk of a lost plane's ring
    RW_EARLY = 3           // oldest handle of a full ring, made room for a send (model only)
};

struct RewindResult {
    bool legal = false;
    bool acted = false;          // the slot held this handle (and the path matched for a silence walk)
    bool waiting = false;        // released, but every ring was full, so no handle or request yet
    unsigned conn = 0;
    uint32_t psn = 0;
    unsigned new_ring = 0;
    unsigned new_handle = 0;
    unsigned request_link = 0;
    uint64_t request = 0;        // payload of the retransmit request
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
    uint64_t commits = 0, decisions[9] = {}, anomalies = 0, ecc_corrected = 0, ecc_uncorrectable = 0;
    uint64_t scan_reads = 0, sweeps = 0, updates = 0, routes = 0, transmitted = 0;
    uint64_t rewinds = 0, early_rewinds = 0, requests = 0, requests_discarded = 0, evictions = 0, fills = 0;
    uint64_t handle_reuses = 0;          // live handle taken again by the plain allocation counter
    uint64_t max_update_latency = 0;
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

    // LATER UNITS, called at the free points the RTL chose
    void advance(uint64_t edge);                         // runs the time-based checks up to this edge
    void timer_tick(uint64_t edge);                      // coarse timer, ignored for ageing while XOFF holds
    void set_xoff_held(uint64_t edge, bool held);        // any link held in XOFF
    void set_link_up(uint64_t edge, unsigned link, bool up);
    RewindResult rewind(uint64_t edge, unsigned reason, unsigned ring, unsigned handle, unsigned path = 0);
    RewindResult backstop(uint64_t edge, unsigned conn, unsigned preferred_link);
    bool edge_refresh(uint64_t edge, unsigned conn, unsigned preferred_link);
    bool request_check(uint64_t edge, uint64_t request, bool rtl_kept);   // returns the model's keep
    bool evict(uint64_t edge, unsigned line);
    bool fill(uint64_t edge, unsigned line, unsigned conn);
    void set_parked_xoff(uint64_t edge, bool on);        // every link sent XOFF for the parked-event age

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

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

}  // namespace tracker
