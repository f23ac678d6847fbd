#include "checker.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdlib>
#include <cstring>

namespace tb {

using namespace tracker;

namespace {

uint64_t bits_of(const uint32_t* words, unsigned lsb, unsigned width)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = lsb + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

const char* type_name(unsigned type)
{
    static const char* names[] = {"idle", "send", "resend", "ack"};
    return names[type & 3];
}

double ns(uint64_t fs) { return double(fs) / 1e6; }

constexpr uint64_t kFifoWait = 500 * kFsPerNs;

// A frame chosen just before the core reset may still leave. The choice is 24 ns ahead of the frame
// and the training level needs two tx_clk cycles, so two frame times cover it.
constexpr uint64_t kChoiceGrace = 96 * kFsPerNs;

// Banks clear 2,048 words after the core reset and then raise in_ready (about 2,050 cycles).
constexpr uint64_t kClearMin = 2048, kClearMax = 2100;

}  // namespace

Checker::Checker(TrackerModel* model, const Trace* trace, const CheckerOptions& options)
    : model_(model), trace_(trace), options_(options)
{
    for (int& conn : line_conn_) conn = -1;

    // listing settings
    auto number = [&](const char* key, double* value) {
        auto it = trace_->settings.find(key);
        if (it == trace_->settings.end()) return false;
        char* end = nullptr;
        *value = strtod(it->second.c_str(), &end);
        if (!end || *end || *value < 0) {
            fail("bad value for set %s: %s", key, it->second.c_str());
            return false;
        }
        return true;
    };
    double value;
    if (number("list_from", &value)) list_from_ = uint64_t(value * double(kFsPerNs));
    if (number("list_count", &value)) list_count_ = long(value);
    if (number("list_step", &value)) list_step_ = uint32_t(value);
    if ((list_count_ >= 0 || list_step_) && list_from_ == kNever) fail("list_count and list_step need list_from");
}

void Checker::fail(const char* format, ...)
{
    failures_++;
    if (failures_ > options_.errors_printed) return;
    char text[600];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fprintf(stderr, "FAIL edge %" PRIu64 " t=%.3f ns: %s\n", edge_, ns(now_), text);
}

void Checker::set_origin(uint64_t origin)
{
    origin_ = origin;
    for (unsigned k = 0; k < 4; k++) {
        xoff_at_origin_[k] = engines_[k]->xoff_time(origin);
        relinks_at_origin_[k] = engines_[k]->relinks();
        out_training_at_origin_[k] = engines_[k]->out_training();
    }
}

std::string Checker::describe(size_t index) const
{
    const Sent& s = sent_[index];
    std::string where = s.line ? " (trace line " + std::to_string(s.line) + ")" : "";
    char text[200];
    snprintf(text, sizeof text, "%s conn %u PSN %u path %u on link %u at %.1f ns%s", type_name(event_type(s.word)),
             event_conn(s.word), event_psn(s.word), event_path(s.word), s.link,
             ns(s.t_first - std::min(s.t_first, origin_)), where.c_str());
    return text;
}

// ENGINES
void Checker::on_event_sent(unsigned link, const WireEvent& event)
{
    Sent s;
    s.word = event.source->word;
    s.link = link;
    s.t_first = event.t_first;
    s.t_last = event.t_last;
    s.bad_crc = event.source->bad_crc;
    s.first = event.source->first;
    s.line = event.source->line;
    s.epoch = epoch_;
    sent_.push_back(s);
    if (s.first) first_events_.push_back(sent_.size() - 1);
    wire_[link].push_back(sent_.size() - 1);
    sent_count_++;
    if (s.bad_crc) {
        bad_crc_sent_++;
        bad_crc_link_[link]++;
    }
    model_->on_event_sent(event.t_first, link, s.word);
}

void Checker::lose(size_t index, const std::string& cause)
{
    Sent& s = sent_[index];
    s.state = 2;
    s.cause = cause;
    lost_count_++;
    lost_causes_[cause]++;
    if (s.epoch == epoch_) model_->on_lost_event(s.link, s.word);
    if (options_.verbose) fprintf(stderr, "lost: %s (%s)\n", describe(index).c_str(), cause.c_str());
}

void Checker::take_event(unsigned link, uint64_t word)
{
    std::deque<size_t>& wire = wire_[link];
    size_t found = wire.size();
    for (size_t i = 0; i < wire.size(); i++) {
        const Sent& s = sent_[wire[i]];
        if (!s.bad_crc && s.word == word && !engines_[link]->sent_before_relink(s.t_first, now_)) {
            found = i;
            break;
        }
    }
    if (found == wire.size()) {
        fail("link %u: the receive FIFO delivered %s conn %u PSN %u (%016" PRIx64
             "), which was never sent in a good frame",
             link, type_name(event_type(word)), event_conn(word), event_psn(word), word);
        return;
    }
    for (size_t i = 0; i < found; i++) {
        size_t index = wire[i];
        const Sent& s = sent_[index];
        std::string cause;
        if (s.bad_crc) {
            lose(index, "bad CRC");
        } else if (!s.first && engines_[link]->excused(s.t_first, s.t_last, &cause)) {
            lose(index, cause);
        } else {
            fail("link %u: %s was never received, though its frame was good, and %s came next", link,
                 describe(index).c_str(), describe(wire[found]).c_str());
            lose(index, "missing");
        }
    }
    size_t index = wire[found];
    sent_[index].state = 1;
    sent_[index].taken_at = now_;
    taken_count_++;
    if (origin_ != kNever && now_ <= origin_ + trace_->end) {
        taken_in_traffic_++;
        first_take_ = std::min(first_take_, now_);
        last_take_ = now_;
        size_t bin = size_t((now_ - origin_) / (10000 * kFsPerNs));
        if (take_bins_.size() <= bin) take_bins_.resize(bin + 1, 0);
        take_bins_[bin]++;
    }
    wire.erase(wire.begin(), wire.begin() + long(found) + 1);
    steer_queue_[link].push_back(index);
}

// MONITOR
void Checker::on_core_edge(uint64_t edge, uint64_t now, const CoreSample& s)
{
    edge_ = edge;
    now_ = now;
    if (s.core_rst && prev_core_rst_) check_quiet(s);
    if (started())
        for (unsigned k = 0; k < 4; k++)
            if ((last_link_up_ & ~s.link_up) >> k & 1) link_up_fell_[k] = true;

    for (unsigned i = 3; i > 0; i--) link_up_history_[i] = link_up_history_[i - 1];
    link_up_history_[0] = s.link_up;
    for (unsigned i = 3; i > 0; i--) route_live_history_[i] = route_live_history_[i - 1];
    route_live_history_[0] = s.route_live;
    if (s.link_up != last_link_up_) {
        for (unsigned k = 0; k < 4; k++)
            if (((s.link_up ^ last_link_up_) >> k) & 1) model_->set_link_up(edge, k, (s.link_up >> k) & 1);
        last_link_up_ = s.link_up;
    }
    if (options_.verbose && (s.link_up != link_up_history_[1] || s.fifo_xoff != last_fifo_xoff_ ||
                             s.miss_xoff != last_miss_xoff_ || s.send_training != last_training_))
        fprintf(stderr, "%.3f ns: link_up %x, fifo_xoff %x, miss_xoff %d, send_training %x\n",
                ns(now - std::min(now, origin_)), s.link_up, s.fifo_xoff, s.miss_xoff, s.send_training);
    last_fifo_xoff_ = s.fifo_xoff;
    last_training_ = s.send_training;
    if (s.miss_xoff && !last_miss_xoff_ && miss_xoff_at_ == kNever) miss_xoff_at_ = now;

    // miss buffer XOFF: on at 256 parked events, off below 128, registered with a lag of up to two edges
    bool expect_xoff = s.miss_count >= 256 ? true : s.miss_count < 128 ? false : miss_expect_[0];
    if (!s.core_rst && s.miss_xoff != expect_xoff && s.miss_xoff != miss_expect_[0] && s.miss_xoff != miss_expect_[1])
        fail("miss_xoff is %d with %u parked events", s.miss_xoff, s.miss_count);
    miss_expect_[1] = miss_expect_[0];
    miss_expect_[0] = expect_xoff;
    last_miss_xoff_ = s.miss_xoff;

    // receive FIFO to steering
    for (unsigned k = 0; k < 4; k++)
        if ((s.ev_valid & s.ev_ready) >> k & 1) take_event(k, s.ev_data[k]);

    // line map
    // Lines are never freed in this build, so each allocation takes the lowest line not yet used.
    if (s.alloc_valid) {
        AllocRecord allocation;
        allocation.edge = edge;
        allocation.line = s.alloc_line;
        allocation.conn = s.alloc_conn;
        model_->on_alloc(allocation);
        ConnTrack& c = track(s.alloc_conn);
        unsigned lowest = 0;
        while (lowest < 24 && line_conn_[lowest] >= 0) lowest++;
        if (s.alloc_line != lowest || c.cached)
            fail("conn %u allocated line %u, the lowest free line is %u%s", s.alloc_conn, s.alloc_line, lowest,
                 c.cached ? ", and the connection already has one" : "");
        c.cached = true;
        if (s.alloc_line < 24) {
            line_conn_[s.alloc_line] = int(s.alloc_conn);
            published_[s.alloc_line].push_back(Published{0, edge});
            for (auto& used : used_) used[s.alloc_line] = 0;
        }
    }
    if (s.edge_valid && s.edge_line < 24) published_[s.edge_line].push_back(Published{s.edge_psn, edge});

    // steering outcomes
    bool any = false;
    for (unsigned k = 0; k < 4; k++) {
        if (!((s.steer_take >> k) & 1)) continue;
        any = true;
        if (steer_queue_[k].empty()) {
            fail("link %u: steering reported an outcome with no event taken from the FIFO", k);
            continue;
        }
        size_t index = steer_queue_[k].front();
        steer_queue_[k].pop_front();
        uint64_t word = sent_[index].word;
        SteerRecord rec;
        rec.edge = edge;
        rec.link = k;
        rec.event = word;
        rec.outcome = s.steer_outcome[k];
        rec.edge_used = s.steer_edge[k];
        rec.line = s.steer_line[k];
        model_->on_steer(rec);
        outcome_count_[rec.outcome & 3]++;

        // The edge a lane used may lag the scan, but never goes back for that link.
        if (rec.outcome != OUT_PARKED && rec.line < 24) {
            const std::vector<Published>& values = published_[rec.line];
            size_t& used = used_[k][rec.line];
            size_t i = used;
            while (i < values.size() && values[i].edge <= edge && values[i].value != rec.edge_used) i++;
            if (i < values.size() && values[i].edge <= edge)
                used = i;
            else
                fail("link %u conn %u: steering used edge %u for line %u, not broadcast since the link last used %u",
                     k, event_conn(word), rec.edge_used, rec.line, used < values.size() ? values[used].value : 0);
        }
        if (rec.outcome == OUT_DISPATCHED) {
            Dispatched d;
            d.sent = index;
            d.edge = edge;
            unsigned type = event_type(word);
            d.op.code = type == 3 ? OPC_ACK : type == 2 ? OPC_RESEND : OPC_SEND;
            d.op.line = rec.line;
            d.op.psn = event_psn(word);
            d.op.path = event_path(word);
            d.op.link = k;
            d.op.conn = event_conn(word);
            dispatched_[k].push_back(d);
        }
    }

    // bank commits
    for (unsigned b = 0; b < 4; b++) {
        if (!((s.bank_valid >> b) & 1)) {
            if (((s.ack_valid | s.release_valid) >> b) & 1)
                fail("bank %u: ack_valid or release_valid without a commit", b);
            continue;
        }
        any = true;
        CommitRecord rec;
        rec.edge = edge;
        rec.bank = b;
        rec.op = decode_op(bits_of(s.bank_op, 66 * b, 64), uint32_t(bits_of(s.bank_op, 66 * b + 64, 2)));
        rec.decision = s.decision[b];
        rec.old_data = s.old_data[b];
        rec.new_data = s.new_data[b];
        rec.ecc = s.ecc[b];
        model_->on_commit(rec);
        commit(b, rec.op, rec.decision);
        check_commit_outputs(s, b, rec);
    }

    // scan
    if (s.scan_read) {
        any = true;
        model_->on_scan_read(ScanReadRecord{edge, s.scan_read_line});
    }
    if (s.sweep) {
        any = true;
        sweeps_++;
        SweepRecord rec;
        rec.edge = edge;
        rec.line = s.sweep_line;
        rec.old_edge = s.sweep_old;
        rec.new_edge = s.sweep_new;
        rec.link = s.sweep_link;
        model_->on_sweep(rec);
        int conn = s.sweep_line < 24 ? line_conn_[s.sweep_line] : -1;
        if (conn < 0) fail("sweep of line %u, which was never allocated", s.sweep_line);
        if (conn >= 0) {
            ConnTrack& c = track(unsigned(conn));
            for (uint32_t p = s.sweep_old; p != s.sweep_new; p = (p + 1) & 0xFFFFFF) {
                if (!c.acked.count(p)) {
                    fail("conn %d: sweep of line %u moved the edge from %u to %u past unacknowledged PSN %u", conn,
                         s.sweep_line, s.sweep_old, s.sweep_new, p);
                    break;
                }
            }
        }
    }

    // scheduler
    if (s.upd_valid && s.upd_ready)
        route_queue_.emplace_back(encode_payload(PL_UPDATE, s.upd_conn, s.upd_psn), s.upd_link);
    if (s.route) {
        any = true;
        routes_++;
        RouteRecord rec;
        rec.edge = edge;
        rec.chosen = s.route_link;
        rec.payload = s.route_payload;
        // The scheduler registers its routing status, so the one it used may be a few edges old.
        rec.link_up = s.route_live;
        if (route_queue_.empty()) {
            fail("scheduler routed payload %09" PRIx64 " that the scan never handed over", s.route_payload);
            rec.preferred = s.route_link;
        } else {
            if (route_queue_.front().first != s.route_payload)
                fail("scheduler routed payload %09" PRIx64 ", the scan handed over %09" PRIx64, s.route_payload,
                     route_queue_.front().first);
            rec.preferred = route_queue_.front().second;
            route_queue_.pop_front();
        }
        for (unsigned i = 0; i < 4; i++) {
            unsigned up = route_live_history_[i];
            unsigned chosen = rec.preferred;
            for (unsigned step = 0; step < 4; step++)
                if ((up >> ((rec.preferred + step) & 3)) & 1) {
                    chosen = (rec.preferred + step) & 3;
                    break;
                }
            if (up && chosen == rec.chosen) {
                rec.link_up = up;
                break;
            }
        }
        model_->on_route(rec);
        pin_queue_[s.route_link & 3].push_back(Owed{s.route_payload, false, false});
    }
    check_queues(s);

    if (any) model_->flush();
    if ((edge & 63) == 0) model_->advance(edge);

    // core reset and release
    if (s.core_rst && !prev_core_rst_ && started()) begin_core_reset(edge, now);
    if (!core_resets_.empty()) {
        CoreReset& r = core_resets_.back();
        if (!s.core_rst && r.release_at == kNever) {
            r.release_at = now;
            r.release_edge = edge;
        }
        if (r.release_at != kNever && !r.ready_edge && s.bank_ready == 0xF) {
            r.ready_edge = edge;
            r.ready_at = now;
        }
        if (r.ready_at != kNever && r.drained_at == kNever && s.ev_valid == 0) r.drained_at = now;
    }
    prev_core_rst_ = s.core_rst;
}

// Every unit of the core resets with core_rst, most of them synchronously, so the check starts at
// the second edge of the reset. Each signal is reported once per reset.
void Checker::check_quiet(const CoreSample& s)
{
    struct Level {
        const char* name;
        unsigned value;
    };
    const Level levels[] = {
        {"ev_valid", s.ev_valid},           {"ev_ready", s.ev_ready},
        {"bank_valid", s.steer_bank_valid}, {"in_ready", s.bank_ready},
        {"alloc_valid", s.alloc_valid},     {"edge_valid", s.edge_valid},
        {"scan upd_valid", s.upd_valid},    {"scheduler upd_ready", s.upd_ready},
        {"scheduler req_ready", s.req_ready}, {"transmit upd_valid", s.tx_upd_valid},
        {"transmit upd_ready", s.tx_upd_ready}, {"transmit req_valid", s.tx_req_valid},
        {"transmit req_ready", s.tx_req_ready}, {"ack_valid", s.ack_valid},
        {"release_valid", s.release_valid}, {"link_up", s.link_up},
        {"link_lost", s.link_lost},         {"peer_xoff", s.peer_xoff},
        {"peer_retrain", s.peer_retrain},   {"fifo_xoff", s.fifo_xoff},
        {"miss_xoff", s.miss_xoff},         {"steering take", s.steer_take},
        {"bank commit", s.bank_valid},      {"scan read", s.scan_read},
        {"sweep", s.sweep},                 {"route", s.route},
    };
    std::unordered_set<std::string>& seen = core_resets_.empty() ? power_up_high_ : core_resets_.back().high;
    for (const Level& level : levels) {
        if (!level.value || !seen.insert(level.name).second) continue;
        fail("%s is high (%x) while the core is in reset", level.name, level.value);
    }
}

// TRANSMIT QUEUES
void Checker::check_queues(const CoreSample& s)
{
    for (unsigned k = 0; k < 4; k++) {
        bool reset = (s.tx_queue_rst >> k) & 1;
        bool was = (prev_queue_rst_ >> k) & 1;
        bool write = ((s.tx_upd_valid & s.tx_upd_ready) >> k) & 1;

        // The transmit link's update queue takes the routed payloads of its link in order.
        if (write) {
            auto it = std::find_if(pin_queue_[k].begin(), pin_queue_[k].end(), [](const Owed& o) { return !o.written; });
            if (it == pin_queue_[k].end()) {
                fail("link %u: update %09" PRIx64 " written to the transmit queue, none routed", k,
                     s.tx_upd_payload[k]);
            } else {
                if (it->payload != s.tx_upd_payload[k])
                    fail("link %u: update %09" PRIx64 " written to the transmit queue, %09" PRIx64 " was routed first",
                         k, s.tx_upd_payload[k], it->payload);
                it->written = true;
            }
        }

        // A queue reset flushes whatever the queue holds, and the first write after it must be taken at once.
        if (started() && reset && !was) {
            QueueReset q;
            q.link = k;
            q.assert_edge = edge_;
            queue_resets_.push_back(q);
            open_queue_reset_[k] = queue_resets_.size() - 1;
        }
        if (reset) {
            for (Owed& owed : pin_queue_[k]) {
                if (owed.flushable || !owed.written) continue;
                owed.flushable = true;
                owed.reset_at = now_;
            }
        }
        if (!reset && was && open_queue_reset_[k] < queue_resets_.size()) {
            QueueReset& q = queue_resets_[open_queue_reset_[k]];
            q.release_edge = edge_;
            if (!((s.tx_upd_ready >> k) & 1))
                fail("link %u: the transmit link's upd_ready is low in the first cycle after its queue reset", k);
            if (write) {
                q.first_write = true;
                q.first_payload = s.tx_upd_payload[k];
            }
        }
    }

    // No transmit queue of a side takes a transfer while that side's transmit reset is asserted.
    for (unsigned side = 0; side < 2; side++) {
        bool reset = side ? s.tx_rst_right : s.tx_rst_left;
        unsigned mask = side ? 0xC : 0x3;
        unsigned ready = (s.tx_upd_ready | s.tx_req_ready) & mask;
        if (reset && ready && !tx_ready_reported_[side]) {
            tx_ready_reported_[side] = true;
            fail("%s transmit reset asserted, and the transmit queues still show ready (upd %x, req %x)",
                 side ? "right" : "left", s.tx_upd_ready & mask, s.tx_req_ready & mask);
        }
    }
    prev_queue_rst_ = s.tx_queue_rst;
}

void Checker::flush_owed(unsigned link, const Owed& owed, const char* reason)
{
    flushed_.push_back(Flushed{link, owed.payload, owed.reset_at, reason, false, epoch_});

    // The model still owes the payload at the pins, so it is told that it left, which keeps its
    // per-link stream in step. The report lists it as an expected loss.
    if (strcmp(reason, "core reset") != 0) model_->on_transmit(TransmitRecord{now_, link, owed.payload});
}

// CORE RESET
// The tables are lost, so the work in flight is accounted as lost, the reference model is retired
// and a fresh one follows the restarted connections.
void Checker::begin_core_reset(uint64_t edge, uint64_t now)
{
    CoreReset r;
    r.assert_at = now;

    model_->flush();
    if (!model_->ok()) {
        const std::vector<std::string>& errors = model_->errors();
        for (size_t i = 0; i < errors.size() && i < options_.errors_printed; i++)
            fprintf(stderr, "MODEL: %s\n", errors[i].c_str());
        fail("the reference model reported %zu errors before the core reset", errors.size());
        retired_errors_ += errors.size();
    }
    const ModelStats& m = model_->stats();
    retired_stats_.steered += m.steered;
    retired_stats_.commits += m.commits;
    retired_stats_.sweeps += m.sweeps;
    retired_stats_.transmitted += m.transmitted;
    retired_stats_.max_update_latency = std::max(retired_stats_.max_update_latency, m.max_update_latency);
    epoch_++;

    for (unsigned k = 0; k < 4; k++) {
        for (size_t index : wire_[k]) {
            lose(index, "core reset");
            r.wire++;
        }
        wire_[k].clear();
        for (size_t index : steer_queue_[k]) {
            lose(index, "core reset");
            taken_count_--;
            r.steering++;
        }
        steer_queue_[k].clear();
        r.uncommitted += dispatched_[k].size();
        dispatched_[k].clear();
        for (const Owed& owed : stale_[k]) flush_owed(k, owed, "core reset");
        if (!core_resets_.empty()) core_resets_.back().flushed += stale_[k].size();
        stale_[k] = pin_queue_[k];
        for (Owed& owed : stale_[k]) owed.reset_at = now;
        pin_queue_[k].clear();
        reset_seen_[k] = true;
    }
    r.unrouted = route_queue_.size();
    route_queue_.clear();

    model_ = factory_ ? factory_() : nullptr;
    if (!model_) {
        fprintf(stderr, "FAIL: no reference model after the core reset\n");
        exit(2);
    }
    for (unsigned k = 0; k < 4; k++) model_->set_link_up(edge, k, (last_link_up_ >> k) & 1);
    conns_.assign(1024, ConnTrack());
    for (int& conn : line_conn_) conn = -1;
    for (auto& values : published_) values.clear();
    memset(used_, 0, sizeof used_);
    miss_expect_[0] = miss_expect_[1] = false;
    core_resets_.push_back(r);
}

// An update of the connection beyond this PSN was flushed by a transmit queue reset, or still waits
// for a link that has carried no payload since its transmit queue was reset. Routing follows the
// receive link's status, so updates keep going to a link whose transmit side is in reset.
bool Checker::flush_covers(unsigned conn, uint32_t psn) const
{
    auto covers = [&](uint64_t payload) {
        return payload_type(payload) == PL_UPDATE && payload_conn(payload) == conn && payload_psn(payload) > psn;
    };
    for (const Flushed& f : flushed_)
        if (f.epoch == epoch_ && strcmp(f.reason, "core reset") != 0 && covers(f.payload)) return true;
    for (unsigned k = 0; k < 4; k++) {
        size_t open = open_queue_reset_[k];
        bool recovering = open < queue_resets_.size() && !queue_resets_[open].at_pins;
        for (const Owed& owed : pin_queue_[k])
            if ((owed.flushable || recovering) && covers(owed.payload)) return true;
    }
    return false;
}

// The checks of a transmit reset alone need a trace whose only other disturbance is the engine's XOFF.
bool Checker::tx_only_reset(unsigned side) const
{
    bool found = false;
    for (const PinEvent& pin : pins_) {
        if (pin.kind == PIN_RESET_N || pin.kind == PIN_UNLOCK_CORE) return false;
        if (pin.kind == (side ? PIN_UNLOCK_RIGHT : PIN_UNLOCK_LEFT)) found = true;
    }
    for (const TraceWindow& w : trace_->windows)
        if (w.kind != WIN_XOFFHOLD) return false;
    return found;
}

void Checker::commit(unsigned bank, const BankOp& op, unsigned decision)
{
    commits_++;
    if (decision < 9) decisions_[decision]++;
    std::deque<Dispatched>& queue = dispatched_[op.link & 3];
    size_t found = queue.size();
    for (size_t i = 0; i < queue.size(); i++) {
        const BankOp& d = queue[i].op;
        if (d.conn == op.conn && d.psn == op.psn && d.code == op.code) {
            found = i;
            break;
        }
    }
    if (found == queue.size()) {
        fail("bank %u committed op %u conn %u PSN %u from link %u, which steering never dispatched", bank, op.code,
             op.conn, op.psn, op.link);
        return;
    }
    for (size_t i = 0; i < found; i++) {
        const BankOp& d = queue[i].op;
        if (d.conn == op.conn && (d.psn & 0x7FF) == (op.psn & 0x7FF))
            fail("link %u conn %u: PSN %u committed ahead of PSN %u of the same slot, dispatched earlier", op.link,
                 op.conn, op.psn, d.psn);
    }
    size_t index = queue[found].sent;
    queue.erase(queue.begin() + long(found));
    sent_[index].committed_at = now_;

    if (decision == DEC_ACKED || decision == DEC_EARLY_ACK) {
        ConnTrack& c = track(op.conn);
        if (!c.acked.insert(op.psn).second)
            fail("conn %u PSN %u acknowledged twice (%s)", op.conn, op.psn, decision_name(decision));
        if (c.ack_time.size() <= op.psn) {
            c.ack_time.resize(op.psn + 1024, kNever);
            c.ack_event.resize(op.psn + 1024, ~size_t(0));
        }
        c.ack_time[op.psn] = sent_[index].t_first;
        c.ack_event[op.psn] = index;
        if (!c.any_ack || op.psn > c.highest_acked) c.highest_acked = op.psn;
        c.any_ack = true;
        advance_frontier(op.conn);
    }
}

// The scan and the later timeout units see a commit through these outputs. No bit errors are
// injected, so every slot word must read clean.
void Checker::check_commit_outputs(const CoreSample& s, unsigned bank, const CommitRecord& rec)
{
    bool ack = rec.decision == DEC_ACKED || rec.decision == DEC_EARLY_ACK;
    bool release = rec.decision == DEC_ACKED || rec.decision == DEC_RESENT;
    Slot old_slot = unpack_slot(rec.old_data);
    if (((s.ack_valid >> bank) & 1) != ack || (ack && (s.ack_line[bank] != rec.op.line ||
                                                       s.ack_link[bank] != rec.op.link)))
        fail("bank %u: %s of conn %u PSN %u with ack_valid %u line %u link %u", bank, decision_name(rec.decision),
             rec.op.conn, rec.op.psn, (s.ack_valid >> bank) & 1, s.ack_line[bank], s.ack_link[bank]);
    if (((s.release_valid >> bank) & 1) != release ||
        (release && (s.release_ring[bank] != old_slot.ring || s.release_handle[bank] != old_slot.handle)))
        fail("bank %u: %s of conn %u PSN %u with release_valid %u ring %u handle %u, slot held ring %u handle %u",
             bank, decision_name(rec.decision), rec.op.conn, rec.op.psn, (s.release_valid >> bank) & 1,
             s.release_ring[bank], s.release_handle[bank], old_slot.ring, old_slot.handle);
    if (rec.ecc != ECC_CLEAN)
        fail("bank %u: conn %u PSN %u read with ECC status %u, and no bit error was injected", bank, rec.op.conn,
             rec.op.psn, rec.ecc);
}

void Checker::advance_frontier(unsigned conn)
{
    ConnTrack& c = track(conn);
    while (c.acked.count(c.frontier)) {
        uint32_t p = c.frontier;
        if (c.enable.size() <= p) {
            c.enable.resize(p + 1024, 0);
            c.enable_event.resize(p + 1024, ~size_t(0));
        }
        uint64_t t = c.ack_time[p];
        size_t event = c.ack_event[p];
        if (p > 0 && c.enable[p - 1] > t) {
            t = c.enable[p - 1];
            event = c.enable_event[p - 1];
        }
        c.enable[p] = t;
        c.enable_event[p] = event;
        c.frontier++;
    }
}

void Checker::on_rx_frame(unsigned link, bool valid, bool good, bool event)
{
    if (origin_ == kNever) return;
    rx_frames_[link] += valid;
    rx_good_[link] += good;
    rx_event_[link] += event;
}

// Lanes and forwarded clock of a side stay low while its transmit reset is asserted, and the count of
// training frames starts again at each reset.
void Checker::on_tx_pins(uint64_t now, bool rst_left, bool rst_right, unsigned clock_pins, unsigned lanes)
{
    for (unsigned side = 0; side < 2; side++) {
        bool reset = side ? rst_right : rst_left;
        if (reset && !tx_rst_level_[side]) {
            tx_resets_[side] += started();
            for (unsigned k = 2 * side; k < 2 * side + 2; k++) {
                tx_trained_[k] = false;
                tx_training_[k] = 0;
            }
        }
        tx_rst_level_[side] = reset;
        unsigned high = (clock_pins & (3u << (2 * side))) | (lanes & (0xFu << (4 * side)));
        if (reset && high && !tx_pins_reported_[side]) {
            tx_pins_reported_[side] = true;
            now_ = std::max(now_, now);
            fail("%s transmit reset asserted, and its outbound pins are not held low (clocks %x, lanes %02x)",
                 side ? "right" : "left", clock_pins, lanes);
        }
    }
}

void Checker::on_tx_frame(unsigned link, uint64_t frame)
{
    if (tx_trained_[link]) return;
    bool training = (frame & 0xFFFFFF) == kOutTrainLane && (frame >> 24) == kOutTrainLane;
    if (training) {
        tx_training_[link]++;
        return;
    }
    tx_trained_[link] = true;
    if (tx_training_[link] < 64)
        fail("link %u: only %u training frames after the transmit reset, 64 expected", link, tx_training_[link]);
}

// PINS
void Checker::on_outbound(const WireFrame& wire)
{
    uint64_t payload = wire.frame.payload;
    unsigned type = payload_type(payload);
    for (const CoreReset& r : core_resets_) {
        if (wire.t_first >= r.assert_at + kChoiceGrace && wire.t_first < r.release_at) {
            now_ = std::max(now_, wire.t_end);
            fail("link %u: %s frame at the pins %.1f ns after the core reset was asserted, training frames expected",
                 wire.link, type == PL_IDLE ? "an idle" : "a payload", ns(wire.t_first - r.assert_at));
            break;
        }
    }
    if (type == PL_IDLE) return;
    now_ = std::max(now_, wire.t_end);

    // A frame chosen just before a core reset still leaves, and belongs to the retired tables.
    std::deque<Owed>& stale = stale_[wire.link];
    if (!stale.empty() && stale.front().payload == payload) {
        stale.pop_front();
        core_resets_.back().left++;
        return;
    }
    for (const Owed& owed : stale) {
        flush_owed(wire.link, owed, "core reset");
        core_resets_.back().flushed++;
    }
    stale.clear();

    // Payloads that were in the transmit queue when it was reset may never leave.
    std::deque<Owed>& queue = pin_queue_[wire.link];
    while (!queue.empty() && queue.front().payload != payload && queue.front().flushable) {
        flush_owed(wire.link, queue.front(), "transmit queue reset");
        queue.pop_front();
    }
    if (queue.empty()) {
        fail("link %u: payload %09" PRIx64 " at the pins, none routed to this link", wire.link, payload);
    } else {
        if (queue.front().payload != payload)
            fail("link %u: payload %09" PRIx64 " at the pins, %09" PRIx64 " was routed first", wire.link, payload,
                 queue.front().payload);
        queue.pop_front();
    }

    // first payload after a queue reset
    size_t open = open_queue_reset_[wire.link];
    if (open < queue_resets_.size() && queue_resets_[open].release_edge && !queue_resets_[open].at_pins) {
        QueueReset& q = queue_resets_[open];
        q.at_pins = true;
        q.pins_at = wire.t_first;
        q.pins_payload = payload;
        if (q.first_write && payload != q.first_payload)
            fail("link %u: update %09" PRIx64 " was written in the first cycle after the queue reset, but %09" PRIx64
                 " is the first payload at the pins after it",
                 wire.link, q.first_payload, payload);
    }
    model_->on_transmit(TransmitRecord{wire.t_end, wire.link, payload});

    if (type == PL_REQUEST) {
        pin_requests_++;
        const ConnTrack& c = track(payload_conn(payload));
        if (c.acked.count(payload_psn(payload)))
            fail("link %u: retransmit request for conn %u PSN %u, which is acknowledged", wire.link,
                 payload_conn(payload), payload_psn(payload));
        return;
    }
    if (type == PL_UPDATE) {
        pin_updates_++;
        pin_update(wire.link, payload_conn(payload), payload_psn(payload), wire.t_end);
    }
}

void Checker::pin_update(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end)
{
    ConnTrack& c = track(conn);
    if (((psn - c.last_pin_edge[link]) & 0xFFFFFF) >= (1u << 23))
        fail("link %u conn %u: update to %u after an update to %u on the same link", link, conn, psn,
             c.last_pin_edge[link]);
    c.last_pin_edge[link] = psn;
    if (psn > c.frontier) {
        fail("link %u conn %u: update to %u passes PSN %u, which is not acknowledged", link, conn, psn, c.frontier);
        return;
    }
    if (psn <= c.delivered) return;

    uint32_t first = c.delivered;
    uint64_t enable = c.enable[first];
    uint64_t latency = t_end > enable ? t_end - enable : 0;
    // An update may wait while the engine holds its link in XOFF or the plane retrains, both on
    // the link it leaves on and on the link of the ACK, which the scan prefers. In a trace that
    // overloads a bank on purpose, an ACK may also wait in its receive FIFO.
    size_t ack = c.enable_event[first];
    unsigned ack_link = ack < sent_.size() ? sent_[ack].link : link;
    uint64_t fifo_wait = ack < sent_.size() ? sent_[ack].taken_at - sent_[ack].t_first : 0;
    std::string reason;
    if (engines_[link]->blocked_between(enable, t_end) || engines_[ack_link]->blocked_between(enable, t_end)) {
        reason = "peer XOFF or retraining";
    } else if (!core_resets_.empty() && ack < sent_.size() && sent_[ack].t_first < core_resets_.back().drained_at) {
        reason = "ACK queued behind the events that waited for the banks to clear after the core reset";
    } else if (flush_covers(conn, first)) {
        reason = "an earlier update flushed by a transmit reset or waiting behind it";
    } else if (trace_->overload && fifo_wait > kFifoWait) {
        char text[80];
        snprintf(text, sizeof text, "ACK waited %.0f ns for steering", ns(fifo_wait));
        reason = text;
    }
    bool held = !reason.empty();
    if (!held && !core_resets_.empty() && ack < sent_.size() && sent_[ack].t_first >= core_resets_.back().drained_at)
        core_resets_.back().checked++;
    Latency& worst = held ? worst_held_ : worst_;
    (held ? held_samples_ : latency_samples_)++;
    if (!held && enable >= origin_) {
        size_t window = size_t((enable - origin_) / (100000 * kFsPerNs));
        if (latency_windows_.size() <= window) latency_windows_.resize(window + 1, 0);
        latency_windows_[window] = std::max(latency_windows_[window], latency);
    }
    if (latency >= worst.value) {
        if (held) worst_held_reason_ = reason;
        worst.value = latency;
        worst.conn = conn;
        worst.psn = first;
        worst.ack = c.enable_event[first];
        worst.link = link;
        worst.update_end = t_end;
    }
    if (!held && options_.latency_limit && latency > options_.latency_limit) {
        fail("conn %u: update to %u on link %u ends %.1f ns after the ACK that let the edge pass %u (%s)", conn, psn,
             link, ns(latency), first, ack < sent_.size() ? describe(ack).c_str() : "unknown");
    }
    if (list_from_ != kNever && enable >= origin_ + list_from_) {
        listed_.push_back(Listed{conn, first, psn, ack, link, latency, held});
        if (list_step_ && ((psn - first) & 0xFFFFFF) != list_step_)
            fail("conn %u: update on link %u moves the edge from %u to %u, a step of %u, %u expected", conn, link,
                 first, psn, (psn - first) & 0xFFFFFF, list_step_);
    }
    c.delivered = psn;
}

// END OF RUN
void Checker::finish(uint64_t now, const CoreSample& last)
{
    now_ = now;
    model_->flush();

    for (unsigned k = 0; k < 4; k++) {
        for (size_t index : wire_[k]) {
            const Sent& s = sent_[index];
            std::string cause;
            if (s.bad_crc)
                lose(index, "bad CRC");
            else if (!s.first && engines_[k]->excused(s.t_first, s.t_last, &cause))
                lose(index, cause);
            else {
                fail("link %u: %s never reached steering", k, describe(index).c_str());
                lose(index, "missing");
            }
        }
        wire_[k].clear();
        if (!steer_queue_[k].empty())
            fail("link %u: %zu events left the FIFO and got no steering outcome", k, steer_queue_[k].size());
        for (const Dispatched& d : dispatched_[k])
            fail("link %u: %s was dispatched at edge %" PRIu64 " and never committed", k, describe(d.sent).c_str(),
                 d.edge);
        for (const Owed& o : stale_[k]) {
            flush_owed(k, o, "core reset");
            core_resets_.back().flushed++;
        }
        stale_[k].clear();
        size_t owed = 0;
        uint64_t first_owed = 0;
        for (const Owed& o : pin_queue_[k]) {
            if (o.flushable) flush_owed(k, o, "transmit queue reset");
            else if (owed++ == 0) first_owed = o.payload;
        }
        pin_queue_[k].clear();
        if (owed) fail("link %u: %zu routed payloads never reached the pins, first %09" PRIx64, k, owed, first_owed);
        if (engines_[k]->queued() && !trace_->miss_xoff)
            fail("link %u: %zu trace events were never sent", k, engines_[k]->queued());
    }
    if (!route_queue_.empty()) fail("%zu updates from the scan were never routed", route_queue_.size());

    // windows and holes, except where the engines still hold events behind XOFF
    std::unordered_set<unsigned> stalled;
    for (unsigned k = 0; k < 4; k++)
        for (uint64_t word : engines_[k]->queued_words()) stalled.insert(event_conn(word));
    stalled_ = stalled.size();

    // A hole is accounted for when an event of that PSN was lost on the way in.
    std::unordered_set<uint64_t> lost_psns;
    for (const Sent& s : sent_)
        if (s.state == 2 && s.epoch == epoch_) lost_psns.insert((uint64_t(event_conn(s.word)) << 24) | event_psn(s.word));
    for (unsigned conn = 0; conn < 1024; conn++) {
        ConnTrack& c = conns_[conn];
        if (!c.any_ack) continue;
        bool short_by_flush = false;
        if (c.delivered < c.frontier) {
            for (Flushed& f : flushed_) {
                if (f.epoch == epoch_ && strcmp(f.reason, "core reset") != 0 && payload_type(f.payload) == PL_UPDATE &&
                    payload_conn(f.payload) == conn && payload_psn(f.payload) > c.delivered) {
                    f.short_edge = true;
                    short_by_flush = true;
                }
            }
        }
        if (c.delivered < c.frontier && !short_by_flush)
            fail("conn %u: every PSN below %u is acknowledged, the last update at the pins is %u", conn, c.frontier,
                 c.delivered);
        if (stalled.count(conn)) continue;
        bool hole = c.highest_acked >= c.frontier;
        bool expected = std::find(trace_->holes.begin(), trace_->holes.end(), std::make_pair(conn, c.frontier)) !=
                        trace_->holes.end();
        bool lost = lost_psns.count((uint64_t(conn) << 24) | c.frontier) != 0;
        if (hole && (expected || lost)) holes_seen_.emplace_back(conn, c.frontier);
        if (hole && !expected && !lost)
            fail("conn %u: the edge stops at unacknowledged PSN %u below acknowledged PSN %u", conn, c.frontier,
                 c.highest_acked);
        if (model_->connection_edge(conn) != c.delivered && c.cached && !short_by_flush)
            fail("conn %u: model edge %u, last update at the pins %u", conn, model_->connection_edge(conn),
                 c.delivered);
    }
    for (const auto& hole : trace_->holes) {
        const ConnTrack& c = conns_[hole.first];
        if (c.frontier != hole.second || !(c.any_ack && c.highest_acked >= c.frontier))
            fail("conn %u: expected the edge to stop at the hole at PSN %u, it is at %u", hole.first, hole.second,
                 c.frontier);
    }

    // parking and XOFF
    if (trace_->parked != -1) {
        long expected = trace_->parked;
        if (expected == kParkedSent) {
            expected = 0;
            for (const Sent& s : sent_)
                if (!conns_[event_conn(s.word)].cached) expected += s.state == 1;
        }
        if (long(last.miss_count) != expected || long(outcome_count_[OUT_PARKED]) != expected ||
            long(model_->parked_count()) != expected)
            fail("parked events: miss buffer %u, steering outcomes %" PRIu64 ", model %zu, expected %ld",
                 last.miss_count, outcome_count_[OUT_PARKED], model_->parked_count(), expected);
        parked_expected_ = expected;
    }
    if (trace_->miss_xoff) {
        if (!last.miss_xoff) fail("the miss buffer never raised XOFF");
        for (unsigned k = 0; k < 4; k++) {
            Engine* e = engines_[k];
            if (!e->our_xoff()) {
                fail("link %u: the engine does not see XOFF at the end", k);
                continue;
            }
            if (miss_xoff_at_ != kNever && e->our_xoff_since() > miss_xoff_at_ + 1000000000)
                fail("link %u: XOFF reached the engine %.1f ns after the miss buffer raised it", k,
                     ns(e->our_xoff_since() - miss_xoff_at_));
            if (e->last_event_start() > e->our_xoff_since() + 1000000000)
                fail("link %u: an event frame started %.1f ns after XOFF", k,
                     ns(e->last_event_start() - e->our_xoff_since()));
        }
    }

    // frame accounting at the receive links
    for (unsigned k = 0; k < 4; k++) {
        if (!engines_[k]->disturbances().empty() || reset_seen_[k]) continue;
        uint64_t bad = rx_frames_[k] - rx_good_[k];
        if (bad != bad_crc_link_[k])
            fail("link %u: the receive link counted %" PRIu64 " bad frames, %" PRIu64 " were sent with a bad CRC", k,
                 bad, bad_crc_link_[k]);
    }

    // first frame slot after a link came back
    for (size_t index : first_events_) {
        const Sent& f = sent_[index];
        if (f.state != 1)
            fail("%s, the first event after its link came back, was %s", describe(index).c_str(),
                 f.state == 2 ? "lost" : "never taken");
        else if (!f.committed_at)
            fail("%s, the first event after its link came back, never committed", describe(index).c_str());
    }

    // resets at the pins
    size_t core_expected = 0;
    for (const PinEvent& pin : pins_) core_expected += pin.kind == PIN_RESET_N || pin.kind == PIN_UNLOCK_CORE;
    if (core_resets_.size() != core_expected)
        fail("%zu core resets seen, the trace makes %zu", core_resets_.size(), core_expected);
    for (const CoreReset& r : core_resets_) {
        uint64_t cycles = r.ready_edge ? r.ready_edge - r.release_edge : 0;
        if (r.release_at == kNever)
            fail("the core reset asserted at %.3f us was never released", double(r.assert_at - origin_) / 1e9);
        else if (!r.checked)
            fail("no edge move after the core reset at %.3f us was held to the latency bound",
                 double(r.assert_at - origin_) / 1e9);
        if (r.release_at != kNever && (cycles < kClearMin || cycles > kClearMax))
            fail("the banks raised in_ready %" PRIu64 " cycles after the core reset ended, %" PRIu64 " to %" PRIu64
                 " expected",
                 cycles, kClearMin, kClearMax);
    }
    if (core_expected) {
        if (first_events_.empty()) fail("the trace resets the core but sends no event marked first after it");
        for (unsigned k = 0; k < 4; k++)
            if (engines_[k]->relinks() == relinks_at_origin_[k])
                fail("link %u: the engine never retrained after the core reset", k);
    }
    for (unsigned side = 0; side < 2; side++) {
        if (!tx_only_reset(side)) continue;
        if (!tx_resets_[side]) fail("the %s transmit reset was never seen", side ? "right" : "left");
        for (unsigned k = 0; k < 4; k++)
            if (link_up_fell_[k])
                fail("link %u: the receive link went down during a transmit reset, which must not affect it", k);
        bool first_write = false;
        for (unsigned k = 0; k < 4; k++) {
            const Engine* e = engines_[k];
            uint64_t relinks = e->relinks() - relinks_at_origin_[k];
            uint64_t training = e->out_training() - out_training_at_origin_[k];
            if (k / 2 != side) {
                if ((relinks || training) && !tx_only_reset(1 - side))
                    fail("link %u on the other side was disturbed: %" PRIu64 " relinks, %" PRIu64 " training frames", k,
                         relinks, training);
                continue;
            }
            if (!relinks) fail("link %u: the engine never retrained after the transmit reset", k);
            size_t resets = 0;
            for (const QueueReset& q : queue_resets_) {
                if (q.link != k) continue;
                resets++;
                first_write = first_write || q.first_write;
                if (!q.at_pins) fail("link %u: no update reached the pins after the transmit queue reset", k);
            }
            if (!resets) fail("link %u: its transmit queue was never reset", k);
        }
        if (!first_write)
            fail("no update waited for the %s transmit queues when their reset ended, so the first-cycle access "
                 "was not exercised",
                 side ? "right" : "left");
    }

    if (list_count_ >= 0 && long(listed_.size()) != list_count_)
        fail("%zu edge moves from ACKs at or after %.0f ns, %ld expected", listed_.size(), ns(list_from_),
             list_count_);

    // reference model
    if (!model_->finish()) {
        const std::vector<std::string>& errors = model_->errors();
        for (size_t i = 0; i < errors.size() && i < options_.errors_printed; i++)
            fprintf(stderr, "MODEL: %s\n", errors[i].c_str());
        fail("the reference model reported %zu errors", errors.size());
    }
}

void Checker::report(FILE* out, uint64_t now) const
{
    fprintf(out, "trace            %s\n", trace_->path.c_str());
    if (!clocks_.empty()) fprintf(out, "clocks           %s\n", clocks_.c_str());
    for (const std::string& block : trace_->blocks) fprintf(out, "                 %s\n", block.c_str());
    fprintf(out, "events           sent %" PRIu64 " (bad CRC %" PRIu64 "), taken %" PRIu64 ", lost %" PRIu64 "\n",
            sent_count_, bad_crc_sent_, taken_count_, lost_count_);
    for (const auto& cause : lost_causes_)
        fprintf(out, "                 lost to %s: %" PRIu64 "\n", cause.first.c_str(), cause.second);
    fprintf(out, "steering         dispatched %" PRIu64 ", behind %" PRIu64 ", protocol %" PRIu64 ", parked %" PRIu64
            "\n", outcome_count_[0], outcome_count_[1], outcome_count_[2], outcome_count_[3]);
    fprintf(out, "commits          %" PRIu64 ":", commits_);
    for (unsigned d = 0; d < 7; d++) fprintf(out, " %s %" PRIu64, decision_name(d), decisions_[d]);
    fprintf(out, "\n");
    fprintf(out, "scan and pins    sweeps %" PRIu64 ", routes %" PRIu64 ", updates %" PRIu64 ", requests %" PRIu64
            "\n", sweeps_, routes_, pin_updates_, pin_requests_);
    if (last_take_ > first_take_ && first_take_ != kNever)
        fprintf(out, "event rate       %.2f M events/s taken by steering from %.3f us to %.3f us\n",
                double(taken_in_traffic_ - 1) / (double(last_take_ - first_take_) / 1e9),
                double(first_take_ - origin_) / 1e9, double(last_take_ - origin_) / 1e9);
    if (stalled_)
        fprintf(out, "stalled          %zu connections still have events held in the engines\n", stalled_);
    if (parked_expected_ >= 0)
        fprintf(out, "parked           %ld events of uncached connections, all in the miss buffer\n", parked_expected_);
    if (take_bins_.size() > 3) {
        uint64_t low = ~uint64_t(0), high = 0;
        for (size_t i = 1; i + 1 < take_bins_.size(); i++) {
            low = std::min(low, take_bins_[i]);
            high = std::max(high, take_bins_[i]);
        }
        fprintf(out, "per 10 us        %.2f to %.2f M events/s taken, first and last intervals left out\n",
                double(low) / 10.0, double(high) / 10.0);
    }
    for (const auto& hole : holes_seen_)
        fprintf(out,
                "hole             conn %u stops at PSN %u after a lost event, and the backstop timer is not built\n",
                hole.first, hole.second);
    auto us = [&](uint64_t t) { return origin_ == kNever || t < origin_ ? 0.0 : double(t - origin_) / 1e9; };
    for (const PinEvent& pin : pins_)
        fprintf(out, "board            %s at %.0f ns for %.0f ns (trace line %d)\n", pin_event_name(pin.kind),
                ns(pin.start), ns(pin.duration), pin.line);
    for (const CoreReset& r : core_resets_) {
        fprintf(out,
                "core reset       seen at %.3f us, released at %.3f us, in_ready %" PRIu64
                " cycles later, receive FIFOs drained at %.3f us and %" PRIu64 " edge moves checked after it; lost %" PRIu64 " events on the wire and %" PRIu64 " in steering, %" PRIu64
                " dispatched and not committed, %" PRIu64 " updates not routed, %" PRIu64 " payloads flushed and %" PRIu64
                " chosen before it sent\n",
                us(r.assert_at), r.release_at == kNever ? 0.0 : us(r.release_at),
                r.ready_edge ? r.ready_edge - r.release_edge : 0, r.drained_at == kNever ? 0.0 : us(r.drained_at), r.checked, r.wire, r.steering, r.uncommitted, r.unrouted,
                r.flushed, r.left);
    }
    for (const QueueReset& q : queue_resets_) {
        fprintf(out, "queue reset      link %u, edges %" PRIu64 " to %" PRIu64, q.link, q.assert_edge, q.release_edge);
        if (q.first_write)
            fprintf(out, ", update conn %u PSN %u written in the first cycle after it", payload_conn(q.first_payload),
                    payload_psn(q.first_payload));
        if (q.at_pins)
            fprintf(out, ", first payload at the pins at %.3f us: %s conn %u PSN %u", us(q.pins_at),
                    payload_type(q.pins_payload) == PL_UPDATE ? "update" : "request", payload_conn(q.pins_payload),
                    payload_psn(q.pins_payload));
        fprintf(out, "\n");
    }
    for (const Flushed& f : flushed_) {
        bool tx = strcmp(f.reason, "core reset") != 0;
        fprintf(out, "flushed          link %u %s conn %u PSN %u at %.3f us by the %s%s%s\n", f.link,
                payload_type(f.payload) == PL_UPDATE ? "update" : "request", payload_conn(f.payload),
                payload_psn(f.payload), us(f.at), f.reason,
                tx ? ", an expected loss because the edge refresh is not built" : "",
                f.short_edge ? ", and the edge at the pins stays below it" : "");
    }
    for (size_t index : first_events_) {
        const Sent& f = sent_[index];
        fprintf(out, "first slot       %s, taken at %.3f us, committed at %.3f us\n", describe(index).c_str(),
                f.taken_at ? us(f.taken_at) : 0.0, f.committed_at ? us(f.committed_at) : 0.0);
    }
    for (unsigned k = 0; k < 4; k++) {
        const Engine* e = engines_[k];
        if (e->discarded() || e->clock_losses())
            fprintf(out, "engine %u         %" PRIu64 " queued events dropped at the tracker reset, our clock lost %" PRIu64
                    " times\n", k, e->discarded(), e->clock_losses());
    }
    for (unsigned k = 0; k < 4; k++) {
        const Engine* e = engines_[k];
        uint64_t span = origin_ == kNever || now < origin_ ? 0 : now - origin_;
        uint64_t xoff = span ? e->xoff_time(now) - xoff_at_origin_[k] : 0;
        fprintf(out,
                "link %u           frames %" PRIu64 ", bad %" PRIu64 ", XOFF %.1f ns (%.2f %%), held frames %" PRIu64
                ", relinks %" PRIu64 ", our training frames %" PRIu64 ", peer XOFF reaction %.1f ns\n",
                k, rx_frames_[k], rx_frames_[k] - rx_good_[k], ns(xoff),
                span ? 100.0 * double(xoff) / double(span) : 0.0, e->held_frames(), e->relinks() - 1,
                e->out_training() - out_training_at_origin_[k], ns(e->worst_peer_reaction()));
    }
    auto print_latency = [&](const char* label, const Latency& l, uint64_t samples) {
        if (!samples) {
            fprintf(out, "%s none\n", label);
            return;
        }
        std::string ack = l.ack < sent_.size() ? describe(l.ack) : "unknown";
        fprintf(out, "%s %.1f ns over %" PRIu64 " edge moves: conn %u past PSN %u, %s, update on link %u%s\n", label,
                ns(l.value), samples, l.conn, l.psn, ack.c_str(), l.link,
                &l == &worst_held_ ? (", " + worst_held_reason_).c_str() : "");
    };
    print_latency("ACK to update   ", worst_, latency_samples_);
    print_latency("held update     ", worst_held_, held_samples_);
    if (latency_windows_.size() > 1) {
        fprintf(out, "worst per 100 us");
        for (uint64_t value : latency_windows_) fprintf(out, " %.1f", ns(value));
        fprintf(out, " ns, by the time of the ACK\n");
    }
    if (list_from_ != kNever) {
        std::vector<uint64_t> sorted;
        for (const Listed& l : listed_) sorted.push_back(l.latency);
        std::sort(sorted.begin(), sorted.end());
        size_t n = sorted.size();
        double median = n == 0 ? 0.0 : n % 2 ? ns(sorted[n / 2]) : (ns(sorted[n / 2 - 1]) + ns(sorted[n / 2])) / 2;
        fprintf(out, "listed           %zu edge moves from ACKs at or after %.0f ns: worst %.1f ns, median %.1f ns\n", n,
                ns(list_from_), n ? ns(sorted.back()) : 0.0, median);
        for (const Listed& l : listed_) {
            const Sent* a = l.ack < sent_.size() ? &sent_[l.ack] : nullptr;
            fprintf(out, "                 conn %u %u -> %u, ACK on link %d at %.1f ns, update on link %u, %.1f ns%s\n",
                    l.conn, l.from, l.to, a ? int(a->link) : -1, a ? ns(a->t_first - origin_) : 0.0, l.link,
                    ns(l.latency), l.held ? " (held)" : "");
        }
    }
    const ModelStats& m = model_->stats();
    fprintf(out, "model            steered %" PRIu64 ", commits %" PRIu64 ", sweeps %" PRIu64 ", transmitted %" PRIu64
            ", worst latency %.1f ns%s\n", m.steered + retired_stats_.steered, m.commits + retired_stats_.commits,
            m.sweeps + retired_stats_.sweeps, m.transmitted + retired_stats_.transmitted,
            ns(std::max(m.max_update_latency, retired_stats_.max_update_latency)),
            epoch_ ? (", " + std::to_string(epoch_ + 1) + " models").c_str() : "");
    fprintf(out, "result           %s (%" PRIu64 " failures)\n", ok() ? "PASS" : "FAIL", failures_);
    if (!run_.empty()) fprintf(out, "run              %s\n", run_.c_str());
}

}  // namespace tb
