#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "frames.h"
#include "trace_reader.h"

namespace tb {

class Fabric;

constexpr uint64_t kNever = ~uint64_t(0);

struct EngineConfig {
    int ppm = 0;                     // forwarded clock against the nominal 250 MHz
    int skew[kInLanes] = {};         // lane skew in bit times
    double phase = 0.5;              // data transition after the clock edge, in bit times
    uint64_t start = 0;              // first forwarded clock edge, fs
    uint64_t reaction = 0;           // time from the end of our XOFF frame to the last event frame start, fs
    uint64_t seed = 1;
};

// A sent event as the link model put it on the wire.
struct WireEvent {
    const TraceEvent* source = nullptr;
    uint64_t t_first = 0;            // first bit of its frame at the pins
    uint64_t t_last = 0;             // end of the last bit
};

// Our outbound frame as the engine decoded it.
struct WireFrame {
    unsigned link = 0;
    OutFrame frame;
    uint64_t t_first = 0;
    uint64_t t_end = 0;
};

class EngineListener {
public:
    virtual ~EngineListener() = default;
    virtual void on_event_sent(unsigned link, const WireEvent& event) = 0;
    virtual void on_outbound(const WireFrame& frame) = 0;
    virtual void on_outbound_unheard(const WireFrame&) {}   // a payload frame lost to the engine's own lock loss
    virtual void on_error(const std::string& text) = 0;
};

// One disturbance of the inbound link. Events in frames that overlap it may be lost.
struct Disturbance {
    WindowKind kind = WIN_GARBLE;
    bool bad_frames = false;         // our receive link lost by a run of bad frames, not a trace window
    uint64_t start = 0, end = 0;
    uint64_t close = kNever;         // end of the loss window, set when the link is back
    bool saw_training = false;
    int line = 0;
};

class Engine {
public:
    Engine(unsigned link, const EngineConfig& config, EngineListener* listener);

    // INBOUND LANES (the engine's transmitter)
    uint64_t next_time() const { return next_edge_; }
    void fire(uint64_t now);
    bool clock_pin() const { return clock_level_; }
    unsigned lane_pins() const { return lane_bits_; }   // bit l is lane l

    // OUTBOUND LANES (the engine's receiver)
    void receive(uint64_t now, bool lane0, bool lane1);

    // TRACE
    void set_origin(uint64_t origin) { origin_ = origin; }
    void queue(const TraceEvent* event) { queue_.push_back(event); }
    void insert(const TraceEvent* event);   // in time order, behind events of the same time
    void push_lost(const std::vector<const TraceEvent*>& reports);   // ahead of all but earlier lost reports
    std::vector<const TraceEvent*> take_held_sends(unsigned plane, uint64_t now);   // due, not yet on the wire
    void set_fabric(Fabric* fabric) { fabric_ = fabric; }
    void add_window(const TraceWindow& window);
    void add_restart(uint64_t at) { restarts_.push_back(at); }

    // STATUS
    bool data_mode() const { return data_mode_; }
    bool receiving_data() const { return rx_aligned_ && !last_from_us_training_; }   // our data frames arrive
    uint64_t data_since() const { return data_since_; }   // first of our data frames after training
    size_t queued() const { return queue_.size(); }
    size_t queued_trace() const       // left out: resends and ACKs the fabric made
    {
        size_t count = 0;
        for (const TraceEvent* ev : queue_) count += ev->line >= 0;
        return count;
    }
    std::vector<uint64_t> queued_words() const
    {
        std::vector<uint64_t> words;
        for (const TraceEvent* ev : queue_) words.push_back(ev->word);
        return words;
    }
    uint64_t held_frames() const { return held_frames_; }
    uint64_t relinks() const { return relinks_; }
    uint64_t xoff_time(uint64_t now) const;
    // Times at our pins from the first bit of a frame with xoff set to that of the next without.
    std::vector<std::pair<uint64_t, uint64_t>> xoff_spans(uint64_t now) const;
    // Times during which the link toward us is down: its forwarded clock stopped, or the engine
    // sends training frames.
    std::vector<std::pair<uint64_t, uint64_t>> down_spans(uint64_t now) const;
    uint64_t out_training() const { return out_training_; }
    uint64_t worst_peer_reaction() const { return worst_peer_reaction_; }
    const std::vector<Disturbance>& disturbances() const { return disturbances_; }
    bool excused(uint64_t t_first, uint64_t t_last, std::string* cause) const;
    bool sent_before_relink(uint64_t t_first, uint64_t now) const;
    bool our_xoff() const { return our_xoff_; }
    uint64_t our_xoff_since() const { return our_xoff_since_; }
    uint64_t last_event_start() const { return last_event_start_; }
    uint64_t discarded() const { return discarded_; }
    uint64_t clock_losses() const { return clock_losses_; }
    uint64_t losses_seen() const { return losses_seen_; }

    // Whether our updates on this link may have waited between the two times, because the engine
    // held us in XOFF or the plane retrained.
    bool blocked_between(uint64_t from, uint64_t to) const;

private:
    uint64_t edge_time(uint64_t m) const { return base_time_ + (m - base_m_) * ui_; }
    void make_frame(uint64_t now);
    uint64_t next_stop(uint64_t after) const;
    bool window_active(WindowKind kind, uint64_t now) const;
    void note_training(uint64_t now, uint64_t t_first, bool training);
    void apply_restart();
    void note_bad_run(bool bad, uint64_t t_last, int line);

    unsigned link_;
    EngineConfig config_;
    EngineListener* listener_;
    Fabric* fabric_ = nullptr;
    std::mt19937_64 random_;
    uint64_t ui_;
    int min_skew_ = 0, max_skew_ = 0;
    static constexpr int kLead = 8;

    // transmitter
    uint64_t m_ = 0;                 // index of the next edge
    uint64_t base_m_ = 0, base_time_ = 0;
    uint64_t next_edge_ = 0;
    bool clock_level_ = false;
    unsigned lane_bits_ = 0;
    std::deque<u128> frames_q_;
    uint64_t frame_base_ = 0;        // frame number of frames_q_.front()
    uint64_t held_frames_ = 0;
    bool data_mode_ = false;
    bool was_training_ = true;
    unsigned bad_sent_run_ = 0;      // consecutive frames sent with a bad CRC
    uint64_t relinks_ = 0;
    uint64_t last_training_start_ = 0;
    uint64_t last_event_start_ = 0;
    std::vector<std::pair<uint64_t, uint64_t>> blocked_;
    std::vector<std::pair<uint64_t, uint64_t>> training_;
    size_t training_open_ = ~size_t(0), hold_open_ = ~size_t(0);
    std::deque<const TraceEvent*> queue_;
    uint64_t origin_ = kNever;
    std::vector<TraceWindow> windows_;
    std::vector<Disturbance> disturbances_;

    // runs of data frames with a wrong CRC, each a disturbance from its first frame on
    struct BadRun {
        uint64_t start = 0;
        unsigned left = 0;
        size_t disturbance = ~size_t(0);
        int line = 0;
    };
    std::vector<BadRun> bad_runs_;

    // restarts after a tracker reset: old events are dropped, new ones wait for the relink
    std::vector<uint64_t> restarts_;
    size_t restart_next_ = 0;
    bool restart_hold_ = false;
    uint64_t restart_relinks_ = 0;
    uint64_t discarded_ = 0;

    // receiver
    uint32_t window0_ = 0, window1_ = 0;
    uint64_t bits_ = 0;
    uint64_t bit_time_[24] = {};
    uint64_t last_out_edge_ = 0;
    uint64_t clock_losses_ = 0;
    uint64_t losses_seen_ = 0;       // our link turned to training frames the engine did not ask for
    bool rx_aligned_ = false;
    bool unheard_ = false;           // lock dropped to ask for retraining, our frames keep their boundaries
    uint64_t align_at_ = 0;          // bit count at a frame end
    uint64_t candidate_ = kNever;
    unsigned candidate_count_ = 0;
    unsigned bad_run_ = 0;
    bool last_from_us_training_ = true;
    uint64_t data_since_ = 0;
    bool our_xoff_ = false;
    bool first_slot_open_ = false;   // a first event may take the next data frame
    uint64_t our_xoff_since_ = 0;
    uint64_t xoff_total_ = 0, xoff_on_at_ = 0;
    std::vector<std::pair<uint64_t, uint64_t>> xoff_spans_;
    uint64_t out_bad_ = 0, out_training_ = 0;

    // the engine's retrain requests: its receiver drops lock and asks us for training frames
    bool asked_retrain_ = false;
    size_t retrain_open_ = ~size_t(0);

    // the engine's own XOFF requests toward us
    bool hold_sent_ = false;
    uint64_t hold_run_start_ = kNever, hold_run_stop_ = kNever;
    uint64_t worst_peer_reaction_ = 0;
};

}  // namespace tb
