#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "trace_reader.h"

namespace tb {

class Engine;

struct FabricConfig {
    uint64_t request_delay = 500000000;      // fs, request at the engine's pins to its resend
    uint64_t tick = 4000000000;              // fs, TICK
    unsigned handle_timeout = 25;            // ticks
    unsigned edge_refresh = 250;             // ticks
    uint64_t lost_bound = 1000000000000;     // fs, last request after a link loss
    uint64_t seed = 1;
};

// The packets as the four engines and the network between them see them. The engines put the
// trace's events on the wire through it, and it answers our retransmit requests and edge
// refreshes with resends and ACKs of its own.
class Fabric {
public:
    using Failure = std::function<void(const std::string&)>;

    Fabric(const Trace* trace, const FabricConfig& config, Failure failure);

    void attach(unsigned link, Engine* engine) { engines_[link] = engine; }
    void set_origin(uint64_t origin);
    void add_restart(uint64_t at) { restarts_.push_back(at); }
    void set_timers(uint64_t tick, unsigned handle_timeout, unsigned edge_refresh)   // a trace wrote a timer
    {
        config_.tick = tick;
        config_.handle_timeout = handle_timeout;
        config_.edge_refresh = edge_refresh;
    }

    // An engine is about to put this event on the wire. False: the network lost it.
    bool on_wire(unsigned link, const TraceEvent* event, uint64_t t_first);

    // The engine of a plane saw our link of that plane turn to training frames it did not ask for.
    void on_link_training(unsigned plane, uint64_t now);
    // Hands the lost reports that have waited long enough to the engine that sends them.
    void release_lost(uint64_t now);

    // Our payloads as the engines decoded them at the pins.
    void on_request(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, uint64_t taken_at);
    void on_update(unsigned conn, uint32_t psn, uint64_t t_end);

    // END OF RUN
    void finish(uint64_t now);
    void report(FILE* out) const;

    uint64_t requests() const { return requests_; }
    uint64_t resends() const { return resends_; }
    uint64_t refreshes() const { return refreshes_; }
    uint64_t lost_reports() const { return lost_reports_; }

private:
    struct Packet {
        unsigned path = 0;                   // path of the last send or resend
        unsigned plane = 0;                  // link of the original send
        uint64_t sent_at = 0;                // first send at the pins
        uint64_t reported_at = 0;            // last send or resend at the pins before the first request
        uint64_t last_report = 0;            // last send or resend at the pins
        unsigned last_type = 1;
        bool sent = false;
        bool acked = false;                  // an ACK is on the wire, so the engines have released it
        bool lost = false;                   // its ACK never comes until it is requested
        bool watched = false;                // drop or dropack: requested within the bound
        bool unrecorded = false;             // its first send frame was corrupted
        int loss = -1;                       // index of the link loss that took it
        int line = 0;
        unsigned asked = 0;                  // every request
        uint64_t last_asked = 0;
        uint64_t last_taken = 0;             // take of the last request's handle
        unsigned requests = 0;               // answered by a resend
        unsigned requests_before_loss = 0;   // made before the link loss that took it
        uint64_t first_request = 0, last_request = 0;
        uint64_t loss_at = 0;                // the link loss or lost bad-frame run that took it
        uint64_t asked_after_loss = 0;       // first request at or after loss_at
        uint64_t lost_report_at = 0;         // its report with the lost bit at the pins
        unsigned lost_report_link = 0;
    };
    struct LostRun {                         // lost reports waiting for a link
        unsigned plane = 0;
        uint64_t turn = 0;                   // fs, the engine saw our link train
        std::vector<TraceEvent*> reports;
    };
    struct Loss {
        unsigned link = 0;
        uint64_t stop = 0;                   // fs
        uint64_t last_request = 0;
        size_t packets = 0;
        bool applied = false;
        int line = 0;
    };

    Packet& packet(unsigned conn, uint32_t psn) { return packets_[(uint64_t(conn) << 24) | psn]; }
    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void apply_events(uint64_t now);
    bool path_dead(unsigned path, uint64_t t) const;
    bool link_stopped(unsigned link, uint64_t t) const;
    const TraceEvent* make(uint64_t time, unsigned link, unsigned type, unsigned conn, uint32_t psn, unsigned path);
    std::pair<double, double> ack_delay(unsigned conn) const;

    const Trace* trace_;
    FabricConfig config_;
    Failure failure_;
    Engine* engines_[4] = {};
    uint64_t origin_ = ~uint64_t(0);
    std::mt19937_64 random_;
    std::map<uint64_t, Packet> packets_;
    std::map<unsigned, uint32_t> furthest_;
    std::deque<TraceEvent> made_;            // resends and ACKs of our own, stable addresses
    std::vector<Loss> losses_;
    std::vector<LostRun> waiting_;
    std::map<uint64_t, uint64_t> bad_frame_losses_;   // packet to the time of its lost bad-frame run
    std::vector<uint64_t> restarts_;
    size_t restart_next_ = 0;
    size_t dead_next_ = 0;
    uint64_t requests_ = 0, resends_ = 0, repeated_acks_ = 0, refreshes_ = 0, re_reports_ = 0, lost_acks_ = 0, lost_packets_ = 0;
    uint64_t lost_reports_ = 0, lost_report_runs_ = 0, lost_runs_moved_ = 0;
    uint64_t failures_ = 0;
};

}  // namespace tb
