#include "link_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "fabric.h"

namespace tb {

namespace {
constexpr uint64_t kOutUi = 2000000;          // fs, our outbound bit time
constexpr uint64_t kPeerXoffLimit = 1000000000; // fs, our payload frames stop this long after the engine's XOFF
constexpr uint64_t kQuietClose = 5000000000;  // fs, a disturbance with no relink closes this long after it ends
constexpr uint64_t kOutClockLoss = 100000000; // fs, our forwarded clock silent this long drops the receiver's lock

const char* window_name(WindowKind kind)
{
    switch (kind) {
    case WIN_CLOCKSTOP: return "clockstop";
    case WIN_GARBLE: return "garble";
    case WIN_XOFFHOLD: return "xoffhold";
    case WIN_LINKLOSS: return "linkloss";
    case WIN_BADFRAMES: return "badframes";
    default: return "retrain";
    }
}
}  // namespace

Engine::Engine(unsigned link, const EngineConfig& config, EngineListener* listener)
    : link_(link), config_(config), listener_(listener), random_(config.seed)
{
    ui_ = uint64_t(llround(2000000.0 / (1.0 + config.ppm * 1e-6)));
    min_skew_ = *std::min_element(config.skew, config.skew + kInLanes);
    max_skew_ = *std::max_element(config.skew, config.skew + kInLanes);
    base_time_ = config.start;
    next_edge_ = config.start;
    training_.emplace_back(0, kNever);
}

void Engine::add_window(const TraceWindow& window)
{
    if (window.kind == WIN_BADFRAMES) {
        BadRun run;
        run.start = origin_ + window.start;
        run.left = window.frames;
        run.line = window.line;
        bad_runs_.push_back(run);
        return;
    }
    windows_.push_back(window);
    bool stop = window.kind == WIN_CLOCKSTOP || window.kind == WIN_LINKLOSS;
    if (stop || window.kind == WIN_GARBLE) {
        Disturbance d;
        d.kind = window.kind;
        d.start = origin_ + window.start;
        d.end = d.start + window.duration;

        // Frames still in the receive pipeline when the forwarded clock stops are never clocked
        // through, so the loss window opens four frames before the stop.
        if (stop) d.start -= std::min(d.start, 4 * 16 * ui_);
        d.line = window.line;
        disturbances_.push_back(d);
    }
}

uint64_t Engine::next_stop(uint64_t after) const
{
    uint64_t stop = kNever;
    for (const TraceWindow& w : windows_)
        if ((w.kind == WIN_CLOCKSTOP || w.kind == WIN_LINKLOSS) && origin_ + w.start > after)
            stop = std::min(stop, origin_ + w.start);
    return stop;
}

bool Engine::window_active(WindowKind kind, uint64_t now) const
{
    if (origin_ == kNever) return false;
    for (const TraceWindow& w : windows_) {
        if (w.kind == kind && now >= origin_ + w.start && now < origin_ + w.start + w.duration) return true;
    }
    return false;
}

// INBOUND LANES
void Engine::fire(uint64_t now)
{
    clock_level_ = (m_ % 2) == 0;
    bool garbled = window_active(WIN_GARBLE, now);

    int64_t n_max = int64_t(m_) - min_skew_ - kLead;
    while (n_max >= 0 && (frame_base_ + frames_q_.size()) * 16 <= uint64_t(n_max)) make_frame(now);

    unsigned bits = 0;
    for (unsigned lane = 0; lane < kInLanes; lane++) {
        int64_t n = int64_t(m_) - config_.skew[lane] - kLead;
        bool bit = false;
        if (garbled) {
            bit = random_() & 1;
        } else if (n >= 0) {
            uint64_t f = uint64_t(n) / 16;
            bit = in_lane_bit(frames_q_[f - frame_base_], lane, unsigned(n % 16));
        }
        bits |= unsigned(bit) << lane;
    }
    lane_bits_ = bits;

    int64_t n_min = int64_t(m_) - max_skew_ - kLead;
    while (n_min >= 32 && (frame_base_ + 1) * 16 < uint64_t(n_min) - 16) {
        frames_q_.pop_front();
        frame_base_++;
    }

    m_++;
    uint64_t t = edge_time(m_);
    if (origin_ != kNever) {
        for (const TraceWindow& w : windows_) {
            uint64_t stop = origin_ + w.start, resume = stop + w.duration;
            if ((w.kind == WIN_CLOCKSTOP || w.kind == WIN_LINKLOSS) && t >= stop && t < resume) {
                base_m_ = m_;
                base_time_ = resume;
                t = resume;
            }
        }
    }
    next_edge_ = t;
}

void Engine::note_training(uint64_t now, uint64_t t_first, bool training)
{
    if (training) {
        if (!was_training_) {
            last_training_start_ = now;
            training_open_ = blocked_.size();
            blocked_.emplace_back(now, kNever);
            training_.emplace_back(now, kNever);
        }
        for (Disturbance& d : disturbances_)
            if (d.close == kNever && d.start <= now) d.saw_training = true;
        return;
    }
    if (was_training_) {
        relinks_++;
        if (training_open_ < blocked_.size()) blocked_[training_open_].second = now;
        training_open_ = ~size_t(0);
        if (!training_.empty()) training_.back().second = now;
        for (Disturbance& d : disturbances_)
            if (d.close == kNever && d.saw_training) d.close = t_first;
    }
    for (Disturbance& d : disturbances_)
        if (d.close == kNever && !d.saw_training && now > d.end + kQuietClose) d.close = d.end + 2 * 16 * ui_;
}

void Engine::make_frame(uint64_t now)
{
    uint64_t f = frame_base_ + frames_q_.size();
    uint64_t m_first = 16 * f + uint64_t(min_skew_ + kLead);
    uint64_t m_last = 16 * f + 15 + uint64_t(max_skew_ + kLead);
    uint64_t phase = uint64_t(config_.phase * double(ui_));
    uint64_t t_first = edge_time(m_first) - ui_ + phase;
    uint64_t t_last = edge_time(m_last) + phase;

    // A receiver whose forwarded clock has stopped, as in our transmit reset, has lost its lock
    // and hunts again, so the engine trains toward us until it sees our data frames.
    if (rx_aligned_ && last_out_edge_ && now > last_out_edge_ + kOutClockLoss) {
        rx_aligned_ = false;
        candidate_ = kNever;
        clock_losses_++;
    }
    if (restart_next_ < restarts_.size() && now >= restarts_[restart_next_]) apply_restart();
    if (fabric_) fabric_->release_lost(now);

    // While the engine has asked for retraining, our training frames are the answer to it, so
    // the engine keeps sending data frames with the retrain bit until its receiver has locked.
    bool retrain_window = window_active(WIN_RETRAIN, now);
    if (retrain_window && !asked_retrain_) {
        asked_retrain_ = true;
        unheard_ = rx_aligned_;
        rx_aligned_ = false;
        candidate_ = kNever;
        retrain_open_ = blocked_.size();
        blocked_.emplace_back(t_first, kNever);
    }
    bool training = !asked_retrain_ && (!rx_aligned_ || last_from_us_training_);
    note_training(now, t_first, training);
    bool first_after_relink = was_training_ && !training;
    was_training_ = training;
    data_mode_ = !training;
    if (training) {
        bad_sent_run_ = 0;
        frames_q_.push_back(in_training_frame());
        return;
    }

    bool xoff = window_active(WIN_XOFFHOLD, now);
    bool retrain = asked_retrain_ && (retrain_window || !rx_aligned_);
    if (xoff && !hold_sent_) {
        hold_sent_ = true;
        hold_run_start_ = t_last;
        hold_run_stop_ = kNever;
        hold_open_ = blocked_.size();
        blocked_.emplace_back(t_first, kNever);
    } else if (!xoff && hold_sent_) {
        hold_sent_ = false;
        hold_run_stop_ = t_last;
        if (hold_open_ < blocked_.size()) blocked_[hold_open_].second = t_last;
        hold_open_ = ~size_t(0);
    }

    // An event marked first waits for the first data frame after a retraining that began at
    // or after its time, so it lands in the first frame slot of the link that came back. A slot
    // held by our XOFF does not count, and the event then takes the first slot after the hold.
    if (first_after_relink) first_slot_open_ = true;
    if (restart_hold_ && relinks_ > restart_relinks_) restart_hold_ = false;

    // A bad-frame run takes every slot from its time on, ahead of the events due by then, and its frames
    // carry no event.
    for (BadRun& run : bad_runs_) {
        if (run.left == 0 || origin_ == kNever || run.start > now) continue;
        if (run.disturbance == ~size_t(0)) {
            Disturbance d;
            d.kind = WIN_BADFRAMES;
            d.start = t_first;
            d.line = run.line;
            run.disturbance = disturbances_.size();
            disturbances_.push_back(d);
        }
        disturbances_[run.disturbance].end = t_last;
        run.left--;
        first_slot_open_ = false;
        frames_q_.push_back(in_data_frame(0, xoff, retrain, true));
        return;
    }

    // An event marked beforestop waits for the last slot that ends at least its gap before the next clock
    // stop of the link.
    auto front_ready = [&]() {
        if (queue_.empty() || origin_ == kNever || origin_ + queue_.front()->time > now || restart_hold_) return false;
        const TraceEvent* front = queue_.front();
        if (front->before_stop) return t_last + 16 * ui_ + front->stop_gap > next_stop(now);
        return !front->first ||
               (first_slot_open_ && relinks_ >= 2 && last_training_start_ >= origin_ + front->time);
    };
    bool ready = front_ready();
    bool held = our_xoff_ && now >= our_xoff_since_ + config_.reaction;
    if (ready && held) held_frames_++;

    // An event that the fabric loses, such as the ACK of a packet lost with its plane, never
    // reaches the wire and takes no frame slot.
    while (ready && !held && fabric_ && !fabric_->on_wire(link_, queue_.front(), t_first)) {
        queue_.pop_front();
        ready = front_ready();
    }
    // The engine's lost reports go ahead of an event marked first, which takes the slot after them.
    bool lost_report = ready && event_lost(queue_.front()->word);
    if (!held && !lost_report) first_slot_open_ = false;
    if (ready && !held) {
        const TraceEvent* ev = queue_.front();
        queue_.pop_front();
        if (ev->before_stop && t_last + ev->stop_gap > next_stop(now)) {
            char text[160];
            snprintf(text, sizeof text,
                     "link %u: the event of trace line %d ends %.1f ns before the clock stop, %.1f ns asked", link_,
                     ev->line, double(int64_t(next_stop(now)) - int64_t(t_last)) / 1e6, double(ev->stop_gap) / 1e6);
            listener_->on_error(text);
        }
        frames_q_.push_back(in_data_frame(ev->word, xoff, retrain, ev->bad_crc));
        note_bad_run(ev->bad_crc, t_last, ev->line);
        last_event_start_ = t_first;
        WireEvent wire;
        wire.source = ev;
        wire.t_first = t_first;
        wire.t_last = t_last;
        listener_->on_event_sent(link_, wire);
    } else {
        frames_q_.push_back(in_data_frame(0, xoff, retrain, false));
        note_bad_run(false, t_last, 0);
    }
}

// Our receive link is lost at the 16th bad frame in a row and ignores every frame after it until it
// has trained again, so those frames are a disturbance like a garble.
void Engine::note_bad_run(bool bad, uint64_t t_last, int line)
{
    bad_sent_run_ = bad ? bad_sent_run_ + 1 : 0;
    if (bad_sent_run_ != 16) return;
    Disturbance d;
    d.kind = WIN_GARBLE;
    d.bad_frames = true;
    d.start = d.end = t_last + 1;
    d.line = line;
    disturbances_.push_back(d);
}

void Engine::insert(const TraceEvent* event)
{
    auto it = std::upper_bound(queue_.begin(), queue_.end(), event,
                               [](const TraceEvent* a, const TraceEvent* b) { return a->time < b->time; });
    queue_.insert(it, event);
}

// Lost reports keep the order in which they were made, ahead of every other event of the link.
void Engine::push_lost(const std::vector<const TraceEvent*>& reports)
{
    auto at = queue_.begin();
    while (at != queue_.end() && event_lost((*at)->word)) ++at;
    queue_.insert(at, reports.begin(), reports.end());
}

// Sends and resends of the plane that are due and still wait here, left out are those placed
// relative to a relink or a clock stop by the trace.
std::vector<const TraceEvent*> Engine::take_held_sends(unsigned plane, uint64_t now)
{
    std::vector<const TraceEvent*> held;
    if (origin_ == kNever) return held;
    for (auto it = queue_.begin(); it != queue_.end() && origin_ + (*it)->time <= now;) {
        const TraceEvent* ev = *it;
        unsigned type = event_type(ev->word);
        bool send = type == 1 || type == 2;
        if (send && ((event_path(ev->word) >> 4) & 3) == plane && !ev->first && !ev->before_stop &&
            !event_lost(ev->word)) {
            held.push_back(ev);
            it = queue_.erase(it);
        } else {
            ++it;
        }
    }
    return held;
}

// The engines learn of a tracker reset out of band and restart every connection at PSN 0. Events
// timed before the reset are dropped, and the rest wait until the link has trained again.
void Engine::apply_restart()
{
    uint64_t at = restarts_[restart_next_++];
    while (!queue_.empty() && origin_ + queue_.front()->time < at) {
        queue_.pop_front();
        discarded_++;
    }
    restart_hold_ = true;
    restart_relinks_ = relinks_;
}

bool Engine::excused(uint64_t t_first, uint64_t t_last, std::string* cause) const
{
    for (const Disturbance& d : disturbances_) {
        if (t_last >= d.start && t_first <= d.close) {
            *cause = d.bad_frames ? "loss by bad frames up to trace line " + std::to_string(d.line)
                                  : std::string(window_name(d.kind)) + " of trace line " + std::to_string(d.line);
            return true;
        }
    }
    return false;
}

bool Engine::blocked_between(uint64_t from, uint64_t to) const
{
    for (const auto& b : blocked_)
        if (b.first <= to && b.second >= from) return true;
    return false;
}

// The receive FIFO is drained before a link reset, so nothing sent before the link came
// back can be taken after it.
bool Engine::sent_before_relink(uint64_t t_first, uint64_t now) const
{
    for (const Disturbance& d : disturbances_)
        if (d.saw_training && d.close != kNever && d.close <= now && t_first < d.close) return true;
    return false;
}

uint64_t Engine::xoff_time(uint64_t now) const
{
    return xoff_total_ + (our_xoff_ ? now - xoff_on_at_ : 0);
}

std::vector<std::pair<uint64_t, uint64_t>> Engine::xoff_spans(uint64_t now) const
{
    std::vector<std::pair<uint64_t, uint64_t>> spans = xoff_spans_;
    if (our_xoff_) spans.emplace_back(xoff_on_at_, now);
    return spans;
}

std::vector<std::pair<uint64_t, uint64_t>> Engine::down_spans(uint64_t now) const
{
    std::vector<std::pair<uint64_t, uint64_t>> spans;
    for (const auto& span : training_)
        if (span.first < now) spans.emplace_back(span.first, std::min(span.second, now));
    if (origin_ != kNever)
        for (const TraceWindow& w : windows_) {
            uint64_t stop = origin_ + w.start;
            if ((w.kind == WIN_CLOCKSTOP || w.kind == WIN_LINKLOSS) && stop < now)
                spans.emplace_back(stop, std::min(stop + w.duration, now));
        }
    return spans;
}

// OUTBOUND LANES
void Engine::receive(uint64_t now, bool lane0, bool lane1)
{
    window0_ = (window0_ >> 1) | (uint32_t(lane0) << 23);
    window1_ = (window1_ >> 1) | (uint32_t(lane1) << 23);
    bit_time_[bits_ % 24] = now;
    bits_++;
    if (rx_aligned_ && last_out_edge_ && now > last_out_edge_ + kOutClockLoss) {
        rx_aligned_ = false;
        candidate_ = kNever;
        clock_losses_++;
    }
    if (last_out_edge_ && now > last_out_edge_ + kOutClockLoss) unheard_ = false;
    last_out_edge_ = now;

    // A payload frame that arrives after the engine dropped its lock to ask for retraining is lost
    // to the engine, and the checker is told of it.
    if (!rx_aligned_ && unheard_ && (bits_ - align_at_) % 24 == 0) {
        WireFrame wire;
        wire.link = link_;
        wire.t_first = bit_time_[bits_ % 24];
        wire.t_end = now + kOutUi;
        wire.frame = decode_out_frame(window0_, window1_);
        if (!wire.frame.training && wire.frame.good && payload_type(wire.frame.payload) != 0)
            listener_->on_outbound_unheard(wire);
    }

    if (!rx_aligned_) {
        if (window0_ == kOutTrainLane && window1_ == kOutTrainLane) {
            candidate_count_ = (candidate_ != kNever && bits_ - candidate_ == 24) ? candidate_count_ + 1 : 1;
            candidate_ = bits_;
            if (candidate_count_ >= 2) {
                rx_aligned_ = true;
                unheard_ = false;
                align_at_ = bits_;
                bad_run_ = 0;
                last_from_us_training_ = true;
            }
        }
        return;
    }
    if ((bits_ - align_at_) % 24 != 0) return;

    WireFrame wire;
    wire.link = link_;
    wire.t_first = bit_time_[bits_ % 24];
    wire.t_end = now + kOutUi;
    wire.frame = decode_out_frame(window0_, window1_);

    // Our link turning from data frames to training frames that the engine did not ask for is how
    // the engine learns of a loss of its link toward us. A tracker reset, which the engines learn of
    // out of band, is not one.
    if (wire.frame.training) {
        out_training_++;
        bad_run_ = 0;
        if (!last_from_us_training_ && !asked_retrain_ && origin_ != kNever) {
            if (restart_next_ < restarts_.size() && now >= restarts_[restart_next_]) apply_restart();
            if (!restart_hold_ && fabric_) {
                losses_seen_++;
                fabric_->on_link_training(link_, now);
            }
        }
        last_from_us_training_ = true;
        return;
    }
    if (!wire.frame.good) {
        out_bad_++;
        bad_run_++;
        if (out_bad_ <= 5) {
            char text[160];
            snprintf(text, sizeof text, "link %u: outbound frame at %.3f ns fails its sync or CRC (%06x %06x)", link_,
                     double(wire.t_first) / 1e6, window0_, window1_);
            listener_->on_error(text);
        }
        if (bad_run_ >= 4) {
            rx_aligned_ = false;
            candidate_ = kNever;
        }
        return;
    }
    bad_run_ = 0;
    if (last_from_us_training_ && !wire.frame.retrain) data_since_ = now;
    last_from_us_training_ = wire.frame.retrain;
    if (asked_retrain_ && !window_active(WIN_RETRAIN, now)) {
        asked_retrain_ = false;
        if (retrain_open_ < blocked_.size()) blocked_[retrain_open_].second = wire.t_end;
        retrain_open_ = ~size_t(0);
    }

    if (wire.frame.xoff && !our_xoff_) {
        our_xoff_ = true;
        our_xoff_since_ = wire.t_end;
        xoff_on_at_ = wire.t_first;
    } else if (!wire.frame.xoff && our_xoff_) {
        our_xoff_ = false;
        xoff_total_ += wire.t_first - xoff_on_at_;
        xoff_spans_.emplace_back(xoff_on_at_, wire.t_first);
    }

    if (payload_type(wire.frame.payload) != 0) {
        if (hold_run_start_ != kNever && wire.t_first >= hold_run_start_ &&
            (hold_run_stop_ == kNever || wire.t_first <= hold_run_stop_)) {
            uint64_t reaction = wire.t_first - hold_run_start_;
            worst_peer_reaction_ = std::max(worst_peer_reaction_, reaction);
            if (reaction > kPeerXoffLimit) {
                char text[160];
                snprintf(text, sizeof text,
                         "link %u: payload frame at %.3f ns, %.1f ns after the engine asked for XOFF", link_,
                         double(wire.t_first) / 1e6, double(reaction) / 1e6);
                listener_->on_error(text);
            }
        }
    }
    listener_->on_outbound(wire);
}

}  // namespace tb
