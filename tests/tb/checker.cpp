#include "checker.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdlib>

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
    sent_.push_back(s);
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
    model_->on_lost_event(s.link, s.word);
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

    for (unsigned i = 3; i > 0; i--) link_up_history_[i] = link_up_history_[i - 1];
    link_up_history_[0] = s.link_up;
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
        // The scheduler registers link_up, so the status it used may be a few edges old.
        rec.link_up = s.link_up;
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
            unsigned up = link_up_history_[i];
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
        pin_queue_[s.route_link & 3].push_back(s.route_payload);
    }

    if (any) model_->flush();
    if ((edge & 63) == 0) model_->advance(edge);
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
    if (type == PL_IDLE) return;
    now_ = std::max(now_, wire.t_end);

    std::deque<uint64_t>& queue = pin_queue_[wire.link];
    if (queue.empty()) {
        fail("link %u: payload %09" PRIx64 " at the pins, none routed to this link", wire.link, payload);
    } else {
        if (queue.front() != payload)
            fail("link %u: payload %09" PRIx64 " at the pins, %09" PRIx64 " was routed first", wire.link, payload,
                 queue.front());
        queue.pop_front();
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
    } else if (trace_->overload && fifo_wait > kFifoWait) {
        char text[80];
        snprintf(text, sizeof text, "ACK waited %.0f ns for steering", ns(fifo_wait));
        reason = text;
    }
    bool held = !reason.empty();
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
        if (!pin_queue_[k].empty())
            fail("link %u: %zu routed payloads never reached the pins, first %09" PRIx64, k, pin_queue_[k].size(),
                 pin_queue_[k].front());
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
        if (s.state == 2) lost_psns.insert((uint64_t(event_conn(s.word)) << 24) | event_psn(s.word));
    for (unsigned conn = 0; conn < 1024; conn++) {
        ConnTrack& c = conns_[conn];
        if (!c.any_ack) continue;
        if (c.delivered < c.frontier)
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
        if (model_->connection_edge(conn) != c.delivered && c.cached)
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
        if (!engines_[k]->disturbances().empty()) continue;
        uint64_t bad = rx_frames_[k] - rx_good_[k];
        if (bad != bad_crc_link_[k])
            fail("link %u: the receive link counted %" PRIu64 " bad frames, %" PRIu64 " were sent with a bad CRC", k,
                 bad, bad_crc_link_[k]);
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
            ", worst latency %.1f ns\n", m.steered, m.commits, m.sweeps, m.transmitted, ns(m.max_update_latency));
    fprintf(out, "result           %s (%" PRIu64 " failures)\n", ok() ? "PASS" : "FAIL", failures_);
    if (!run_.empty()) fprintf(out, "run              %s\n", run_.c_str());
}

}  // namespace tb
