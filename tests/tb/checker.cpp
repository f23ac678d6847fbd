#include "checker.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdlib>
#include <cstring>

#include "fabric.h"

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

// Edges the records wait before they go to the model (25.6 us). The drain holds an entry through the
// 1,024-cycle zeroing of a connection's SRAM table before it decides on it.
constexpr uint64_t kRecordLag = 2048;
// The check record is seen six edges after its accept edge: the scheduler's CHECK_LATENCY of 4,
// its verdict and monitor registers, and the sample taken one edge after the monitor's write.
constexpr uint64_t kCheckRecordLag = 6;

// A frame chosen just before the core reset may still leave. The choice is 24 ns ahead of the frame
// and the training level needs two tx_clk cycles, so two frame times cover it.
constexpr uint64_t kChoiceGrace = 96 * kFsPerNs;

// Banks clear 2,048 words after the core reset and then raise in_ready (about 2,050 cycles).
constexpr uint64_t kClearMin = 2048, kClearMax = 2100;

// The SRAM writes of an eviction may still be queued when the move ends, as the scrub checks of
// sim_main.cpp allow for too.
constexpr uint64_t kMoveGrace = 2000 * kFsPerNs;
constexpr uint64_t kDrainStall = 200000 * kFsPerNs;

// The parked-age XOFF follows its due time within one tick of resolution and this lag, which covers
// the few core cycles from the SRAM path's commit of the demand to the XOFF register.
constexpr uint64_t kParkXoffLag = 1000 * kFsPerNs;

}  // namespace

Checker::Checker(TrackerModel* model, const Trace* trace, const CheckerOptions& options)
    : model_(model), trace_(trace), options_(options)
{
    for (int& conn : line_conn_) conn = -1;
    for (int& conn : line_leaving_) conn = -1;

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

    if (number("lostbound", &value)) lost_bound_ = uint64_t(value * double(kFsPerNs));
    if (number("overtaken", &value)) overtaken_expected_ = long(value);
    for (const LostSend& lost : trace_->lost_sends) {
        LostTrack& track = lost_sends_[uint64_t(lost.conn) << 24 | lost.psn];
        track.loss = lost.loss;
        track.line = lost.line;
    }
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
    std::string where = s.line > 0 ? " (trace line " + std::to_string(s.line) + ")" : s.line < 0 ? " (engine reply)" : "";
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
    s.cached = track(event_conn(s.word)).cached;
    sent_.push_back(s);
    if (s.first) first_events_.push_back(sent_.size() - 1);
    if (s.line < 0 && event_type(s.word) == 2 && engine_resends_++ == 0) first_resend_ = sent_.size() - 1;
    wire_[link].push_back(sent_.size() - 1);
    sent_count_++;
    if (event_type(s.word) == 3 && !lost_sends_.empty()) {
        auto lost = lost_sends_.find(uint64_t(event_conn(s.word)) << 24 | event_psn(s.word));
        if (lost != lost_sends_.end() && started() && s.t_first >= origin_ + lost->second.loss)
            lost->second.acked = true;
    }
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
    if (s.epoch == epoch_) {
        unsigned link = s.link;
        uint64_t word = s.word;
        defer(edge_, [=](TrackerModel& m) { m.on_lost_event(link, word); });
    }
    if (options_.verbose) fprintf(stderr, "lost: %s (%s)\n", describe(index).c_str(), cause.c_str());
}

void Checker::take_event(unsigned link, uint64_t word, bool diverted)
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
    sent_[index].taken_edge = edge_;
    sent_[index].diverted = diverted;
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

    // A report taken into the lost-report queue reaches the model here, and steering never sees it.
    if (diverted) {
        lost_taken_++;
        LostTakeRecord take{edge_, link, word};
        if (options_.timeout_units) defer(edge_, [=](TrackerModel& m) { m.on_lost_take(take); });
        return;
    }
    if (event_lost(word) && event_type(word) != 3) lost_steered_++;
    steer_queue_[link].push_back(index);
}

// MONITOR
bool Checker::settled() const
{
    for (unsigned k = 0; k < 4; k++) {
        if (!req_queue_[k].empty()) return false;
        for (const Owed& o : pin_queue_[k])
            if (!o.flushable) return false;
    }
    return true;
}

void Checker::on_core_edge(uint64_t edge, uint64_t now, const CoreSample& s)
{
    edge_ = edge;
    now_ = now;
    if (closing_) return;
    if (s.core_rst && prev_core_rst_) check_quiet(s);
    if (started())
        for (unsigned k = 0; k < 4; k++)
            if ((last_link_up_ & ~s.link_up) >> k & 1) link_up_fell_[k] = true;

    for (unsigned i = 3; i > 0; i--) link_up_history_[i] = link_up_history_[i - 1];
    link_up_history_[0] = s.link_up;
    for (unsigned i = 3; i > 0; i--) route_live_history_[i] = route_live_history_[i - 1];
    route_live_history_[0] = s.route_live;
    if (s.link_up != last_link_up_) {
        if (!options_.timeout_units)
            for (unsigned k = 0; k < 4; k++)
                if (((s.link_up ^ last_link_up_) >> k) & 1) {
                    bool up = (s.link_up >> k) & 1;
                    defer(edge, [=](TrackerModel& m) { m.set_link_up(edge, k, up); });
                }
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

    // Events still in the receive pipeline when a link is lost never arrive. They are declared lost
    // once the drain has delivered the FIFO, its write side is held in reset and steering has decided
    // every event read, before the link comes back, because the lost-link walk waits only for the
    // events that can still reach steering. The model matches a lost event to the first identical
    // one still waiting, so none may wait ahead of it.
    for (unsigned k = 0; k < 4; k++) {
        if (((s.link_lost >> k) & 1) && started()) loss_open_[k] = true;
        if ((s.link_up >> k) & 1) loss_open_[k] = false;
        if (!loss_open_[k] || !((s.rx_write_reset >> k) & 1) || !steer_queue_[k].empty()) continue;
        std::deque<size_t>& wire = wire_[k];
        std::string cause;
        while (!wire.empty() && sent_[wire.front()].t_first < now && !sent_[wire.front()].first) {
            const Sent& front = sent_[wire.front()];
            if (front.bad_crc) cause = "bad CRC";
            else if (!engines_[k]->excused(front.t_first, front.t_last, &cause)) break;
            lose(wire.front(), cause);
            wire.pop_front();
        }
    }

    // receive FIFO to steering or to the lost-report queue
    if (s.lost_take & ~(s.ev_valid & s.ev_ready))
        fail("lost_take %x without the FIFO handshake (ev_valid %x, ev_ready %x)", s.lost_take, s.ev_valid, s.ev_ready);
    for (unsigned k = 0; k < 4; k++)
        if ((s.ev_valid & s.ev_ready) >> k & 1) take_event(k, s.ev_data[k], (s.lost_take >> k) & 1);

    // line map
    // Steering allocates the lowest free line. The cache controller moves lines between
    // connections with map removals and insertions.
    if (s.alloc_valid) {
        AllocRecord allocation;
        allocation.edge = edge;
        allocation.line = s.alloc_line;
        allocation.conn = s.alloc_conn;
        defer(edge, [=](TrackerModel& m) { m.on_alloc(allocation); });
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
    if (s.map_remove && s.map_remove_line < 24) {
        int conn = line_conn_[s.map_remove_line];
        if (options_.timeout_units)
            defer(edge, [=](TrackerModel& m) {
                m.on_map(MapRecord{edge, false, s.map_remove_line, conn < 0 ? 0u : unsigned(conn), 0});
            });
        if (conn < 0) fail("map removal of line %u, which holds no connection", s.map_remove_line);
        else track(unsigned(conn)).cached = false;
        line_leaving_[s.map_remove_line] = conn;
        line_conn_[s.map_remove_line] = -1;
    }
    if (s.map_insert && s.map_insert_line < 24) {
        if (options_.timeout_units)
            defer(edge, [=](TrackerModel& m) {
                m.on_map(MapRecord{edge, true, s.map_insert_line, s.map_insert_conn, s.map_insert_edge});
            });
        if (line_conn_[s.map_insert_line] >= 0)
            fail("map insertion of conn %u into line %u, which still holds conn %d", s.map_insert_conn,
                 s.map_insert_line, line_conn_[s.map_insert_line]);
        line_conn_[s.map_insert_line] = int(s.map_insert_conn);
        line_leaving_[s.map_insert_line] = -1;
        for (Move& move : moves_)
            if (move.ended && !move.done && move.filled < 0 && move.line == s.map_insert_line)
                move.filled = int(s.map_insert_conn);
        track(s.map_insert_conn).cached = true;
        published_[s.map_insert_line].push_back(Published{s.map_insert_edge, edge});
        for (auto& used : used_) used[s.map_insert_line] = published_[s.map_insert_line].size() - 1;
    }
    if (s.edge_valid && s.edge_line < 24) published_[s.edge_line].push_back(Published{s.edge_psn, edge});

    // steering outcomes
    for (unsigned k = 0; k < 4; k++) {
        if (!((s.steer_take >> k) & 1)) continue;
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
        rec.pop_edge = sent_[index].taken_edge;
        defer(edge, [=](TrackerModel& m) { m.on_steer(rec); });
        outcome_count_[rec.outcome & 3]++;
        if (event_type(word) != 0) path_counts_[event_path(word)][event_type(word) == 3 ? 1 : 0]++;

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
        if (rec.outcome == OUT_PARKED) {
            parked_[event_conn(word)].push_back(index);
            sent_[index].parked = true;
            sent_[index].behind = track(event_conn(word)).cached;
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
        CommitRecord rec;
        rec.edge = edge;
        rec.bank = b;
        rec.op = decode_op(bits_of(s.bank_op, 84 * b, 64), uint32_t(bits_of(s.bank_op, 84 * b + 64, 20)));
        rec.decision = s.decision[b];
        rec.old_data = s.old_data[b];
        rec.new_data = s.new_data[b];
        rec.ecc = s.ecc[b];
        defer(edge, [=](TrackerModel& m) { m.on_commit(rec); });
        if (rec.decision == DEC_REWOUND) path_counts_[rec.op.path & 63][3]++;
        if (rec.op.code <= OPC_ACK && !rec.op.replay)
            commit(b, rec.op, rec.decision);
        else
            commit_other(b, rec.op, rec.decision);
        check_commit_outputs(s, b, rec);
    }
    // A window drop of the drain shows on the SRAM path's monitor as DEC_IGNORED after the drain
    // record that already dropped it, so it only has to match that drop.
    if (s.sp_valid && s.sp_window != 0) {
        BankOp op = decode_op_words(s.sp_op);
        unsigned action = s.sp_window == 1 ? DRAIN_BEHIND : DRAIN_PROTOCOL;
        auto drop = std::find_if(drops_waiting_.begin(), drops_waiting_.end(), [&](const std::pair<unsigned, BankOp>& d) {
            return d.first == action && d.second == op;
        });
        if (s.sp_decision != DEC_IGNORED || s.sp_window == 3)
            fail("SRAM path: window drop of op %u conn %u PSN %u commits as %s with window %u", op.code, op.conn,
                 op.psn, decision_name(s.sp_decision), s.sp_window);
        else if (drop == drops_waiting_.end())
            fail("SRAM path: window drop of op %u conn %u PSN %u, which the drain did not drop %s", op.code,
                 op.conn, op.psn, s.sp_window == 1 ? "behind the edge" : "beyond the window");
        else
            drops_waiting_.erase(drop);
    } else if (s.sp_valid) {
        CommitRecord rec;
        rec.edge = edge;
        rec.bank = 4;
        rec.op = decode_op_words(s.sp_op);
        rec.decision = s.sp_decision;
        rec.old_data = s.sp_old;
        rec.new_data = s.sp_new;
        rec.ecc = s.sp_ecc;
        if (options_.timeout_units) defer(edge, [=](TrackerModel& m) { m.on_commit(rec); });
        if (rec.decision == DEC_REWOUND) path_counts_[rec.op.path & 63][3]++;
        commit_other(4, rec.op, rec.decision);
        if (rec.ecc != ECC_CLEAN && !flips_ && trace_->flips.empty())
            fail("SRAM path: conn %u PSN %u read with ECC status %u, and no bit error was injected", rec.op.conn,
                 rec.op.psn, rec.ecc);
    }
    if (options_.timeout_units) feed_timeout_records(edge, now, s);
    if (trace_->served && started()) check_drain_moves(now, s);
    if (trace_->park_age) check_park_age(now, s);

    // scan
    if (s.scan_read) {
        ScanReadRecord read{edge, s.scan_read_line};
        defer(edge, [=](TrackerModel& m) { m.on_scan_read(read); });
    }
    if (s.sweep) {
        sweeps_++;
        SweepRecord rec;
        rec.edge = edge;
        rec.line = s.sweep_line;
        rec.old_edge = s.sweep_old;
        rec.new_edge = s.sweep_new;
        rec.link = s.sweep_link;
        defer(edge, [=](TrackerModel& m) { m.on_sweep(rec); });
        // The scan sweeps what is pending of a line after its removal, for the connection leaving it.
        int conn = s.sweep_line >= 24 ? -1 : line_conn_[s.sweep_line] >= 0 ? line_conn_[s.sweep_line]
                                                                          : line_leaving_[s.sweep_line];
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
        routes_++;
        RouteRecord rec;
        rec.edge = edge;
        rec.chosen = s.route_link;
        rec.payload = s.route_payload;
        rec.ring = s.route_ring;
        rec.handle = s.route_handle;
        rec.source = s.route_refresh ? ROUTE_REFRESH : ROUTE_SCAN;
        rec.moved_from = s.route_moved ? int(s.route_from) : -1;
        rec.preferred = s.route_preferred;
        // The scheduler registers its routing status, so the one it used may be a few edges old.
        rec.link_up = s.route_live;
        bool from_scan = payload_type(s.route_payload) == PL_UPDATE && !s.route_moved && !s.route_refresh;
        if (!from_scan) {
        } else if (route_queue_.empty()) {
            fail("scheduler routed payload %09" PRIx64 " that the scan never handed over", s.route_payload);
        } else {
            if (route_queue_.front().first != s.route_payload)
                fail("scheduler routed payload %09" PRIx64 ", the scan handed over %09" PRIx64, s.route_payload,
                     route_queue_.front().first);
            if (rec.preferred != route_queue_.front().second)
                fail("scheduler routed update %09" PRIx64 " as preferring link %u, the scan named link %u",
                     s.route_payload, rec.preferred, route_queue_.front().second);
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
        defer(edge, [=](TrackerModel& m) { m.on_route(rec); });
        unsigned chosen = s.route_link & 3;
        if (payload_type(s.route_payload) == PL_REQUEST) {
            if (s.route_moved) {
                std::deque<uint64_t>& from = req_queue_[s.route_from & 3];
                auto it = std::find(from.begin(), from.end(), s.route_payload);
                if (it == from.end())
                    fail("request %09" PRIx64 " moved off link %u, where none was routed", s.route_payload,
                         s.route_from);
                else
                    from.erase(it);
            }
            req_queue_[chosen].push_back(s.route_payload);
        } else {
            if (s.route_moved) {
                moved_.insert(s.route_payload);
                std::deque<Owed>& from = pin_queue_[s.route_from & 3];
                auto it = std::find_if(from.begin(), from.end(),
                                       [&](const Owed& o) { return !o.written && o.payload == s.route_payload; });
                if (it == from.end())
                    fail("update %09" PRIx64 " moved off link %u, where none waits", s.route_payload, s.route_from);
                else
                    from.erase(it);
            }
            Owed owed;
            owed.payload = s.route_payload;
            owed.routed_at = now;
            owed.moved = s.route_moved;
            owed.refresh = s.route_refresh;
            pin_queue_[chosen].push_back(owed);
        }
    }
    follow_refreshes(s);

    // request check
    if (s.check) {
        checks_++;
        kept_ += s.check_keep;
        unsigned conn = payload_conn(s.check_payload);
        uint32_t psn = payload_psn(s.check_payload);
        if (options_.timeout_units)
        {
            CheckRecord check{edge, s.check_payload, s.check_ring, s.check_handle, s.check_link, s.check_keep};
            defer(edge, [=](TrackerModel& m) { m.on_check(check); });
        }
        // An ACK committed at or after the accept edge raced the lookup and is listed only.
        if (s.check_keep && track(conn).acked.count(psn)) {
            uint64_t accept = edge > kCheckRecordLag ? edge - kCheckRecordLag : 0;
            uint64_t acked_at = track(conn).ack_edge[psn];
            if (acked_at < accept) {
                acked_requests_++;
                fail("link %u: acknowledged packet requested, conn %u PSN %u kept by the request check accepted "
                     "at edge %" PRIu64 ", its ACK committed at edge %" PRIu64,
                     s.check_link, conn, psn, accept, acked_at);
            } else {
                concurrent_acks_.push_back(ConcurrentAck{conn, psn, accept, acked_at});
            }
        }
        if (s.check_keep)
            request_takes_[s.check_link & 3][s.check_payload].push_back(
                take_time_[((s.check_ring & 3) << 14) | (s.check_handle & 0x3FFF)]);
        if (!s.check_keep) {
            std::deque<uint64_t>& queue = req_queue_[s.check_link & 3];
            auto it = std::find(queue.begin(), queue.end(), s.check_payload);
            if (it == queue.end())
                fail("request %09" PRIx64 " discarded by the check for link %u, where none was routed",
                     s.check_payload, s.check_link);
            else
                queue.erase(it);
        }
    }
    check_queues(s);

    release(edge > kRecordLag ? edge - kRecordLag : 0);

    // core reset and release
    if (s.core_rst && !prev_core_rst_ && started()) begin_core_reset(edge, now);
    if (s.core_rst) memset(path_counts_, 0, sizeof path_counts_);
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
        if (r.release_at != kNever && r.units_at == kNever && s.units_ready) r.units_at = now;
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
        {"transmit upd_valid", s.tx_upd_valid},
        {"transmit upd_ready", s.tx_upd_ready}, {"transmit req_valid", s.tx_req_valid},
        {"transmit req_ready", s.tx_req_ready}, {"ack_valid", s.ack_valid},
        {"release_valid", s.release_valid}, {"link_up", s.link_up},
        {"link_lost", s.link_lost},         {"peer_xoff", s.peer_xoff},
        {"peer_retrain", s.peer_retrain},   {"fifo_xoff", s.fifo_xoff},
        {"miss_xoff", s.miss_xoff},         {"steering take", s.steer_take},
        {"bank commit", s.bank_valid},      {"scan read", s.scan_read},
        {"sweep", s.sweep},                 {"route", s.route},
        {"park_xoff", s.park_xoff},         {"rewind lane", s.rw_valid},
        {"miss buffer pop", s.mb_take},     {"SRAM path commit", s.sp_valid},
        {"ring take", s.take_valid},        {"ring release", s.ring_release},
        {"candidate", s.cand_take},
        {"request check", s.check},         {"map change", unsigned(s.map_remove || s.map_insert)},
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
    // per-link stream in step. The cache controller must then send the edge again.
    if (strcmp(reason, "core reset") != 0) {
        TransmitRecord transmit{now_, link, owed.payload};
        defer(edge_, [=](TrackerModel& m) { m.on_transmit(transmit); });
    }
}

// CORE RESET
// The tables are lost, so the work in flight is accounted as lost, the reference model is retired
// and a fresh one follows the restarted connections.
void Checker::begin_core_reset(uint64_t edge, uint64_t now)
{
    CoreReset r;
    r.assert_at = now;

    release(~uint64_t(0));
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
    refreshes_.clear();
    for (auto& queue : req_queue_) queue.clear();
    for (auto& parked : parked_) parked.clear();
    for (auto& takes : rewind_takes_) takes.clear();
    check_issues_.clear();
    for (auto& pushes : candidate_pushes_) pushes.clear();
    std::fill(take_time_.begin(), take_time_.end(), kNever);
    timeouts_due_.clear();
    for (auto& takes : request_takes_) takes.clear();
    moves_.erase(std::remove_if(moves_.begin(), moves_.end(), [](const Move& move) { return !move.done; }),
                 moves_.end());
    pops_waiting_.clear();
    direct_waiting_.clear();
    held_ended_ = 0;
    drops_waiting_.clear();
    last_drain_at_ = 0;
    released_ = 0;
    levels_fed_ = false;
    lost_levels_fed_ = false;

    model_ = factory_ ? factory_() : nullptr;
    if (!model_) {
        fprintf(stderr, "FAIL: no reference model after the core reset\n");
        exit(2);
    }
    for (unsigned k = 0; k < 4; k++) model_->set_link_up(edge, k, (last_link_up_ >> k) & 1);
    conns_.assign(1024, ConnTrack());
    for (int& conn : line_conn_) conn = -1;
    for (int& conn : line_leaving_) conn = -1;
    for (auto& values : published_) values.clear();
    memset(used_, 0, sizeof used_);
    miss_expect_[0] = miss_expect_[1] = false;
    demands_.clear();
    context_edge_.assign(1024, 0);
    lines_moving_ = 0;
    head_since_ = kNever;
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
    if (decision < 16) decisions_[decision]++;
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
    note_ack(op.conn, op.psn, index, decision);
}

void Checker::note_ack(unsigned conn, uint32_t psn, size_t index, unsigned decision)
{
    if (decision != DEC_ACKED && decision != DEC_EARLY_ACK) return;
    ConnTrack& c = track(conn);
    if (!c.acked.insert(psn).second)
        fail("conn %u PSN %u acknowledged twice (%s)", conn, psn, decision_name(decision));
    if (c.ack_time.size() <= psn) {
        c.ack_time.resize(psn + 1024, kNever);
        c.ack_event.resize(psn + 1024, ~size_t(0));
    }
    c.ack_time[psn] = sent_[index].t_first;
    c.ack_edge[psn] = edge_;
    c.ack_event[psn] = index;
    if (!c.any_ack || psn > c.highest_acked) c.highest_acked = psn;
    c.any_ack = true;
    advance_frontier(conn);
}

// Events replayed from the miss buffer into a bank or applied in the SRAM. Rewinds, checks, fills,
// evictions and clears come from the tracker itself and are left to the model.
void Checker::commit_other(unsigned bank, const BankOp& op, unsigned decision)
{
    commits_++;
    if (decision < 16) decisions_[decision]++;
    if (bank == 4) sram_commits_++;
    if (op.code > OPC_ACK) return;
    std::deque<size_t>& parked = parked_[op.conn & 0x3FF];
    unsigned type = op.code == OPC_ACK ? 3 : op.code == OPC_RESEND ? 2 : 1;
    auto it = std::find_if(parked.begin(), parked.end(), [&](size_t index) {
        uint64_t word = sent_[index].word;
        return event_psn(word) == op.psn && event_type(word) == type;
    });
    if (it == parked.end()) {
        fail("%s committed %s conn %u PSN %u as a replay, and it was never parked", bank == 4 ? "the SRAM path" : "a bank",
             type_name(type), op.conn, op.psn);
        return;
    }
    size_t index = *it;
    parked.erase(it);
    sent_[index].committed_at = now_;
    note_ack(op.conn, op.psn, index, decision);
}

// Records go to the model kRecordLag edges late, so that a record the RTL only completes a few
// edges after the event can still be placed at the event's edge.
void Checker::set_timers(const tracker::ModelConfig& timers)
{
    uint64_t edge = edge_;
    defer(edge, [=](TrackerModel& m) { m.set_timers(edge, timers); });
}

void Checker::defer(uint64_t edge, std::function<void(TrackerModel&)> apply)
{
    deferred_.emplace(edge, std::move(apply));
}

void Checker::release(uint64_t up_to)
{
    uint64_t group = ~uint64_t(0);
    while (!deferred_.empty() && deferred_.begin()->first <= up_to) {
        auto it = deferred_.begin();
        if (group != ~uint64_t(0) && it->first != group) model_->flush();
        group = it->first;
        it->second(*model_);
        deferred_.erase(it);
    }
    if (group != ~uint64_t(0)) model_->flush();
    if (up_to != ~uint64_t(0)) {
        if ((up_to & 63) == 0 && up_to) model_->advance(up_to);
        released_ = up_to;
    }
}

int Checker::cached_line(unsigned conn) const
{
    for (unsigned line = 0; line < 24; line++)
        if (line_conn_[line] == int(conn)) return int(line);
    return -1;
}

// TIMEOUT, REQUEST AND CACHE RECORDS
void Checker::feed_timeout_records(uint64_t edge, uint64_t now, const CoreSample& s)
{
    // levels
    for (unsigned k = 0; k < 4; k++)
        if (!levels_fed_ || ((s.route_live ^ last_route_live_) >> k & 1))
        {
            bool up = (s.route_live >> k) & 1;
            defer(edge, [=](TrackerModel& m) { m.set_link_up(edge, k, up); });
        }
    // The cache controller stamps a route record of this edge with the generation from before the
    // death, so the model takes the death after this edge's routes.
    for (unsigned k = 0; k < 4; k++)
        if ((s.link_dead >> k) & 1) defer(edge + 1, [=](TrackerModel& m) { m.on_link_dead(edge + 1, k); });
    // Our xoff toward a link that is down holds back no ACK, so it does not stop ageing.
    bool held = (s.xoff_to_peer & s.link_up) != 0;
    if (!levels_fed_ || held != bool(last_xoff_held_)) defer(edge, [=](TrackerModel& m) { m.set_xoff_held(edge, held); });
    for (unsigned r = 0; r < 4; r++)
        if (!levels_fed_ || ((s.need_room ^ last_need_room_) >> r & 1))
        {
            bool waiting = (s.need_room >> r) & 1;
            defer(edge, [=](TrackerModel& m) { m.set_need_room(edge, r, waiting); });
        }
    for (unsigned r = 0; r < 4; r++)
        if (!levels_fed_ || ((s.send_held ^ last_send_held_) >> r & 1))
        {
            bool held_now = (s.send_held >> r) & 1;
            defer(edge, [=](TrackerModel& m) { m.set_send_held(edge, r, held_now); });
        }

    for (unsigned line = 0; line < 24; line++)
        if (!levels_fed_ || ((s.line_behind ^ last_line_behind_) >> line & 1))
        {
            bool flagged = (s.line_behind >> line) & 1;
            defer(edge, [=](TrackerModel& m) { m.set_line_behind(edge, line, flagged); });
        }
    last_line_behind_ = s.line_behind;

    // A held send leaves with its take, or loses room_send and then waits with need_room.
    if (started())
        for (unsigned r = 0; r < 4; r++)
            if ((held_ended_ >> r & 1) && !(s.need_room >> r & 1) && !s.core_rst)
                fail("ring %u: a send with room_send was held in steering and left without a take", r);
    held_ended_ = last_send_held_ & ~s.send_held & ~last_lane_take_;
    last_lane_take_ = s.take_valid & ~s.take_rewind;
    last_send_held_ = s.send_held;
    if (!levels_fed_ || s.park_xoff != last_park_xoff_) {
        bool on = s.park_xoff;
        defer(edge, [=](TrackerModel& m) { m.set_parked_xoff(edge, on); });
    }
    if (s.park_xoff && !last_park_xoff_ && started()) park_xoff_raised_++;
    last_route_live_ = s.route_live;
    last_xoff_held_ = held;
    last_need_room_ = s.need_room;
    last_park_xoff_ = s.park_xoff;
    levels_fed_ = true;

    if (s.tick) {
        ticks_++;
        TickRecord tick{edge, s.age_tick};
        defer(edge, [=](TrackerModel& m) { m.on_tick(tick); });
    }
    for (unsigned r = 0; r < 4; r++) {
        if ((s.take_valid >> r) & 1) {
            takes_++;
            take_time_[(r << 14) | (s.head[r] & 0x3FFF)] = now;
            bool rewind = (s.take_rewind >> r) & 1;
            TakeRecord take{edge, r, s.head[r], s.take_conn[r], s.take_slot[r], s.take_path[r], rewind,
                            rewind ? 4u : r};
            defer(edge, [=](TrackerModel& m) { m.on_take(take); });
            if (rewind) rewind_takes_[r].emplace_back(edge, s.head[r]);
        }
        for (unsigned port = 0; port < 2; port++)
            if ((s.ring_release >> (2 * r + port)) & 1)
            {
                ReleaseRecord release{edge, r, s.ring_release_handle[2 * r + port]};
                defer(edge, [=](TrackerModel& m) { m.on_release(release); });
            }
        // A candidate waits in its manager's queue for the arbiter, and its handle may be released
        // meanwhile. The record goes in at the edge at which the manager wrote the queue, where the
        // walk's read of the handle is still recent.
        if ((s.cand_push >> r) & 1) candidate_pushes_[r].push_back(edge);
        if ((s.cand_take >> r) & 1) {
            candidates_++;
            reasons_[s.cand_reason[r] & 3]++;
            if ((s.cand_reason[r] & 3) == 0) path_counts_[s.cand_path[r] & 63][2]++;
            uint64_t taken_at = take_time_[(r << 14) | (s.cand_handle[r] & 0x3FFF)];
            if ((s.cand_reason[r] & 3) == 0 && taken_at == kNever)
                fail("ring %u: timeout candidate handle %u, whose take was never seen", r, s.cand_handle[r]);
            else if ((s.cand_reason[r] & 3) == 0)
                timeouts_due_[(s.cand_conn[r] & 0x3FF) << 11 | (s.cand_slot[r] & 0x7FF)].push_back(
                    TimeoutDue{taken_at, r, s.cand_handle[r]});
            uint64_t at = edge;
            if (candidate_pushes_[r].empty()) {
                fail("ring %u: candidate handle %u taken, which its manager never queued", r, s.cand_handle[r]);
            } else {
                at = candidate_pushes_[r].front();
                candidate_pushes_[r].pop_front();
            }
            uint64_t pushed = at;
            if (at <= released_) {
                late_candidates_++;
                at = edge;
            }
            // Records of one ring keep their take order, also after one was stamped late. A record
            // stamped later than its queue write carries that write, where liveness is judged.
            at = std::max(at, candidate_last_[r]);
            candidate_last_[r] = at;
            uint64_t written = at != pushed ? pushed : 0;
            CandidateRecord candidate{at, r, s.cand_handle[r], s.cand_conn[r], s.cand_slot[r],
                                      s.cand_path[r], bool((s.cand_whole >> r) & 1), s.cand_reason[r], written};
            defer(at, [=](TrackerModel& m) { m.on_candidate(candidate); });
        }
        if ((s.silence_start >> r) & 1)
            for (unsigned path = 0; path < 16; path++)
                if ((s.silence_paths[r] >> path) & 1)
                {
                    WalkRecord walk{edge, r, WALK_SILENCE, r * 16 + path, s.head[r], 0};
                    defer(edge, [=](TrackerModel& m) { m.on_walk(walk); });
                }
    }

    // Steering's path pulses, one edge after the lane take of their events
    if (s.path_send | s.path_ack) {
        PathRecord path{edge, s.path_send, s.path_ack};
        defer(edge, [=](TrackerModel& m) { m.on_path(path); });
    }

    // The FIFO mark of a lost link comes one edge ahead of the walks it starts.
    if (s.mark_pulse) mark_time_ = now;
    for (unsigned r = 0; r < 4; r++)
        if ((s.lost_walk >> r) & 1) {
            WalkRecord walk{edge, r, WALK_LOST, 0, s.head[r], mark_time_};
            defer(edge, [=](TrackerModel& m) { m.on_walk(walk); });
        }

    // Lost reports: the honour window's inputs and the RTL's own window, the queue's CHECK taken by the
    // rewind arbiter, and drops. A CHECK reaches the rewind lane in the order the arbiter took it, from
    // the walker or from the queue, unless the arbiter dropped it.
    for (unsigned k = 0; k < 4; k++) {
        if ((s.link_lost >> k) & 1) defer(edge, [=](TrackerModel& m) { m.on_link_lost(edge, k); });
        if (!lost_levels_fed_ || ((s.link_up ^ last_link_up_fed_) >> k & 1)) {
            bool up = (s.link_up >> k) & 1;
            defer(edge, [=](TrackerModel& m) { m.set_receive_up(edge, k, up); });
        }
    }
    last_link_up_fed_ = s.link_up;
    if (!lost_levels_fed_ || s.lost_window != last_lost_window_) {
        unsigned planes = s.lost_window;
        if (options_.verbose)
            fprintf(stderr, "%.3f ns: edge %" PRIu64 " lost_window %x, link_up %x\n", ns(now - std::min(now, origin_)),
                    edge, planes, s.link_up);
        defer(edge, [=](TrackerModel& m) { m.set_lost_window(edge, planes); });
    }
    last_lost_window_ = s.lost_window;
    lost_levels_fed_ = true;
    if (s.check_issue) check_issues_.push_back(CheckIssue{edge, false, BankOp()});
    if (s.lost_valid && s.lost_ready) {
        lost_issued_++;
        LostOpRecord issue{edge, decode_op_words(s.lost_op)};
        defer(edge, [=](TrackerModel& m) { m.on_lost_issue(issue); });
        check_issues_.push_back(CheckIssue{edge, true, issue.op});
    }
    if (s.lost_drop) {
        lost_dropped_++;
        LostOpRecord drop{edge, decode_op_words(s.lost_drop_op)};
        defer(edge, [=](TrackerModel& m) { m.on_lost_drop(drop); });
        auto taken = std::find_if(check_issues_.begin(), check_issues_.end(), [&](const CheckIssue& c) {
            return c.lost && c.op.conn == drop.op.conn && c.op.psn == drop.op.psn;
        });
        if (taken != check_issues_.end()) check_issues_.erase(taken);
    }

    // The rewind lane takes its handle at least one edge before it hands the op on, and the model
    // wants both at one edge, so the record goes in at the edge of its take.
    if (s.rw_valid) {
        rewinds_++;
        unsigned target = s.rw_parked ? LANE_PARKED : s.rw_direct ? LANE_DIRECT : LANE_BANK;
        BankOp op = decode_op_words(s.rw_op);
        std::deque<std::pair<uint64_t, unsigned>>& takes = rewind_takes_[op.ring & 3];
        uint64_t at = edge;
        if (takes.empty() || takes.front().second != op.handle)
            fail("rewind lane handed on conn %u PSN %u with ring %u handle %u, which no rewind take gave it", op.conn,
                 op.psn, op.ring, op.handle);
        else
            at = takes.front().first;
        if (!takes.empty()) takes.pop_front();
        if (at <= released_) {
            late_rewinds_++;
            at = edge;
        }
        RewindLaneRecord record{at, op, target, edge};
        if (op.code == OPC_CHECK) {
            if (check_issues_.empty()) {
                fail("rewind lane handed on a CHECK of conn %u PSN %u that the arbiter never took", op.conn, op.psn);
            } else {
                const CheckIssue& issue = check_issues_.front();
                if (issue.lost && (issue.op.conn != op.conn || issue.op.psn != op.psn))
                    fail("rewind lane handed on a CHECK of conn %u PSN %u, the arbiter took the lost report of conn "
                         "%u PSN %u first", op.conn, op.psn, issue.op.conn, issue.op.psn);
                record.issue_edge = issue.edge;
                record.lost = issue.lost;
                check_issues_.pop_front();
            }
        }
        defer(at, [=](TrackerModel& m) { m.on_rewind_lane(record); });
    }
    pops_ += s.mb_pop;
    // The drain decides two edges or more after the pop, not always in pop order, and the record
    // goes in at the edge of its pop.
    if (s.mb_pop) pops_waiting_.emplace_back(edge, decode_op_words(s.mb_pop_op));
    if (s.mb_take) {
        drains_++;
        BankOp op = decode_op_words(s.mb_op);
        auto pop = std::find_if(pops_waiting_.begin(), pops_waiting_.end(),
                                [&](const std::pair<uint64_t, BankOp>& p) { return p.second == op; });
        uint64_t at = edge;
        if (pop == pops_waiting_.end()) {
            fail("the drain decided on op %u conn %u PSN %u, which was not popped from the miss buffer", op.code,
                 op.conn, op.psn);
        } else {
            at = pop->first;
            pops_waiting_.erase(pop);
        }
        if (at <= released_) {
            late_drains_++;
            at = edge;
        }
        // The drain decides in pop order, so a record never goes in ahead of a late one before it.
        at = std::max(at, last_drain_at_);
        last_drain_at_ = at;
        DrainRecord record{at, op, s.drain_action};
        defer(at, [=](TrackerModel& m) { m.on_drain(record); });

        // An event dropped at the drain leaves the parked list here, one applied commits later.
        if (s.drain_action >= DRAIN_BEHIND) drops_waiting_.emplace_back(s.drain_action, op);
        if (op.code <= OPC_ACK && s.drain_action >= DRAIN_BEHIND) {
            std::deque<size_t>& parked = parked_[op.conn & 0x3FF];
            unsigned type = op.code == OPC_ACK ? 3 : op.code == OPC_RESEND ? 2 : 1;
            auto it = std::find_if(parked.begin(), parked.end(), [&](size_t index) {
                return event_psn(sent_[index].word) == op.psn && event_type(sent_[index].word) == type;
            });
            if (it != parked.end()) parked.erase(it);
        }
    }

    // The direct rewind port shares the drain's pipeline, and its record likewise goes in at its pop.
    if (s.direct_pop) direct_waiting_.emplace_back(edge, decode_op_words(s.direct_pop_op));
    if (s.direct_take) {
        BankOp op = decode_op_words(s.mb_op);
        uint64_t at = edge;
        if (direct_waiting_.empty() || !(direct_waiting_.front().second == op)) {
            fail("the drain decided on rewind conn %u PSN %u, which was not the oldest pop of the direct port",
                 op.conn, op.psn);
        } else {
            at = direct_waiting_.front().first;
            direct_waiting_.pop_front();
        }
        if (at <= released_) {
            late_drains_++;
            at = edge;
        }
        DrainRecord record{at, op, s.drain_action, true};
        defer(at, [=](TrackerModel& m) { m.on_drain(record); });
    }

    if (s.evict_start) {
        evict_started_at_ = now;
        unsigned line = s.evict_line < 24 ? s.evict_line : 0;
        evict_conn_ = line_conn_[line] >= 0 ? line_conn_[line] : line_leaving_[line];
        Move move;
        move.line = line;
        move.evicted = evict_conn_;
        moves_.push_back(move);
        if (options_.verbose)
            fprintf(stderr, "%.3f ns: eviction of line %u, conn %d\n", ns(now - std::min(now, origin_)), line,
                    evict_conn_);
    }
    if (s.evict_end) {
        evictions_++;
        eviction_times_.emplace_back(s.evict_line, evict_started_at_ == kNever ? 0 : now - evict_started_at_);
        evict_started_at_ = kNever;
        for (Move& move : moves_) {
            if (move.ended || move.line != s.evict_line) continue;
            move.ended = true;
            move.ended_at = now;
            int conn = line_conn_[move.line];
            if (conn >= 0 && conn != move.evicted) move.filled = conn;
            break;
        }
    }
    for (Move& move : moves_)
        if (move.ended && !move.done && move.filled >= 0 && now >= move.ended_at + kMoveGrace) finish_move(move);
}

// SRAM accesses of the running evict and fill, by connection table
void Checker::on_sram_access(uint64_t now, uint32_t addr, bool write)
{
    for (size_t i = moves_.size(); i-- > 0 && i + 4 >= moves_.size();) {
        Move& move = moves_[i];
        unsigned conn = (addr >> 11) & 0x3FF;
        if (move.done) continue;

        // The last writes of the evicted table may reach the pins after the end of the move. Reads
        // of that table are then read-modify-writes of its parked events.
        if (move.ended) {
            if (now >= move.ended_at + kMoveGrace) continue;
            bool evicted = int(conn) == move.evicted;
            if (evicted && (!write || move.tables[conn].writes >= 2048)) continue;
            if (!evicted && write) continue;
        }
        TableUse& use = move.tables[conn];
        if (write) {
            use.writes++;
            use.first_write = std::min(use.first_write, now);
        } else {
            use.reads++;
        }
        use.last = now;
    }
}

// An evict and fill is timed from the first SRAM write of the evicted table to the last SRAM access
// of either table.
void Checker::finish_move(Move& move)
{
    move.done = true;
    TableUse out, in;
    auto found = move.tables.find(unsigned(move.evicted));
    if (move.evicted >= 0 && found != move.tables.end()) out = found->second;
    found = move.tables.find(unsigned(move.filled));
    if (found != move.tables.end()) in = found->second;
    uint64_t last = std::max(out.last, in.last);
    if (out.first_write == kNever || last < out.first_write) {
        fail("evict and fill of line %u: no SRAM write of the evicted table of conn %d", move.line, move.evicted);
        return;
    }
    uint64_t duration = last - out.first_write;
    move.tables.clear();
    char text[200];
    snprintf(text, sizeof text, "line %u, conn %d out and %d in: %.1f us, %" PRIu64 " writes and %" PRIu64 " reads",
             move.line, move.evicted, move.filled, double(duration) / 1e9, out.writes + in.writes, out.reads + in.reads);
    move_notes_.push_back(text);
    if (trace_->eviction_bound && duration > trace_->eviction_bound) {
        now_ = std::max(now_, last);
        fail("evict and fill of %s, from the first SRAM write of the evicted table to the last SRAM access of the "
             "move, the bound is %.1f us", text, double(trace_->eviction_bound) / 1e9);
    }
}

// A timer write reaches the core a few cycles after the host sees it done, so the smallest values in
// force at any time between a take and its request set the bound.
void Checker::note_timers(uint64_t now, uint64_t tick, unsigned handle_timeout, unsigned park_age)
{
    timer_spans_.push_back(TimerSpan{now, tick, handle_timeout, park_age});
}

// The take of the handle of a kept request, in check order on its link.
uint64_t Checker::next_request_take(unsigned link, uint64_t payload)
{
    auto it = request_takes_[link & 3].find(payload);
    if (it == request_takes_[link & 3].end() || it->second.empty()) return kNever;
    uint64_t taken_at = it->second.front();
    it->second.pop_front();
    if (it->second.empty()) request_takes_[link & 3].erase(it);
    return taken_at;
}

void Checker::on_tx_discard(unsigned link, uint64_t payload, uint64_t now)
{
    discards_++;
    if (options_.timeout_units) {
        DiscardRecord discard{now, link, payload};
        defer(edge_, [=](TrackerModel& m) { m.on_discard(discard); });
    }
    next_request_take(link, payload);
    std::deque<uint64_t>& queue = req_queue_[link];
    auto it = std::find(queue.begin(), queue.end(), payload);
    if (it == queue.end()) {
        now_ = std::max(now_, now);
        fail("link %u: the transmit link discarded request %09" PRIx64 ", none was routed to it", link, payload);
        return;
    }
    queue.erase(it);
}

// The scan and the later timeout units see a commit through these outputs. No bit errors are
// injected, so every slot word must read clean.
void Checker::check_commit_outputs(const CoreSample& s, unsigned bank, const CommitRecord& rec)
{
    SlotResult result = decide_in_bank(bank, unpack_slot(rec.old_data), rec.op, rec.ecc == ECC_UNCORRECTABLE);
    bool ack = result.ack;
    bool release = result.release;
    if (((s.ack_valid >> bank) & 1) != ack || (ack && (s.ack_line[bank] != rec.op.line ||
                                                       s.ack_link[bank] != rec.op.link)))
        fail("bank %u: %s of conn %u PSN %u with ack_valid %u line %u link %u", bank, decision_name(rec.decision),
             rec.op.conn, rec.op.psn, (s.ack_valid >> bank) & 1, s.ack_line[bank], s.ack_link[bank]);
    if (((s.release_valid >> bank) & 1) != release ||
        (release && (s.release_ring[bank] != result.release_ring || s.release_handle[bank] != result.release_handle)))
        fail("bank %u: %s of conn %u PSN %u with release_valid %u ring %u handle %u, the decision releases %u ring %u "
             "handle %u",
             bank, decision_name(rec.decision), rec.op.conn, rec.op.psn, (s.release_valid >> bank) & 1,
             s.release_ring[bank], s.release_handle[bank], release, result.release_ring, result.release_handle);
    if (rec.ecc != ECC_CLEAN && !flips_ && trace_->flips.empty())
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

    // Payloads routed after the end are not followed.
    if (closing_) {
        bool owed = type == PL_REQUEST
                        ? std::find(req_queue_[wire.link].begin(), req_queue_[wire.link].end(), payload) !=
                              req_queue_[wire.link].end()
                        : std::find_if(pin_queue_[wire.link].begin(), pin_queue_[wire.link].end(),
                                       [&](const Owed& o) { return o.payload == payload; }) !=
                              pin_queue_[wire.link].end();
        if (!owed) return;
    }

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

    if (type == PL_REQUEST) {
        pin_requests_++;
        std::deque<uint64_t>& requests = req_queue_[wire.link];
        auto it = std::find(requests.begin(), requests.end(), payload);
        if (it == requests.end())
            fail("link %u: request %09" PRIx64 " at the pins, none routed to this link", wire.link, payload);
        else {
            if (it != requests.begin())
                fail("link %u: request %09" PRIx64 " at the pins, %09" PRIx64 " was routed first", wire.link, payload,
                     requests.front());
            requests.erase(it);
        }
        // A request made by the handle timeout leaves no earlier than HANDLE_TIMEOUT x TICK after the
        // take of its handle.
        auto due = timeouts_due_.find((payload_conn(payload) & 0x3FF) << 11 | (payload_psn(payload) & 0x7FF));
        if (due != timeouts_due_.end() && !due->second.empty()) {
            TimeoutDue timeout = due->second.front();
            due->second.pop_front();
            uint64_t tick = kNever;
            unsigned handle = ~0u;
            for (size_t i = 0; i < timer_spans_.size(); i++) {
                bool after = i + 1 < timer_spans_.size() && timer_spans_[i + 1].from <= timeout.taken_at;
                if (after || timer_spans_[i].from > wire.t_first) continue;
                tick = std::min(tick, timer_spans_[i].tick);
                handle = std::min(handle, timer_spans_[i].handle);
            }
            uint64_t elapsed = wire.t_first > timeout.taken_at ? wire.t_first - timeout.taken_at : 0;
            if (tick != kNever) {
                uint64_t bound = tick * handle;
                timeout_requests_++;
                if (earliest_timeout_ == kNever || elapsed < earliest_timeout_) {
                    earliest_timeout_ = elapsed;
                    earliest_timeout_bound_ = bound;
                }
                if (elapsed < bound) {
                    early_timeouts_++;
                    fail("link %u: conn %u PSN %u requested by its handle timeout %.3f us after the take of ring %u "
                         "handle %u, before HANDLE_TIMEOUT x TICK (%.3f us)", wire.link, payload_conn(payload),
                         payload_psn(payload), double(elapsed) / 1e9, timeout.ring, timeout.handle,
                         double(bound) / 1e9);
                }
            }
        }
        TransmitRecord transmit{wire.t_end, wire.link, payload};
        defer(edge_, [=](TrackerModel& m) { m.on_transmit(transmit); });
        // Only the requests up to the first ACK count, as the engine answers later ones with that ACK.
        auto lost = lost_sends_.find(uint64_t(payload_conn(payload)) << 24 | payload_psn(payload));
        if (lost != lost_sends_.end() && started() && !closing_ && !lost->second.acked &&
            wire.t_end >= origin_ + lost->second.loss && lost->second.requests++ == 0)
            lost->second.first_request = wire.t_end;
        uint64_t taken_at = next_request_take(wire.link, payload);
        if (fabric_ && !closing_)
            fabric_->on_request(wire.link, payload_conn(payload), payload_psn(payload), wire.t_end, taken_at);
        return;
    }

    // Payloads that were in the transmit queue when it was reset may never leave.
    std::deque<Owed>& queue = pin_queue_[wire.link];
    while (!queue.empty() && queue.front().payload != payload && queue.front().flushable) {
        flush_owed(wire.link, queue.front(), "transmit queue reset");
        queue.pop_front();
    }
    Owed left;
    if (queue.empty()) {
        fail("link %u: payload %09" PRIx64 " at the pins, none routed to this link", wire.link, payload);
    } else {
        if (queue.front().payload != payload)
            fail("link %u: payload %09" PRIx64 " at the pins, %09" PRIx64 " was routed first", wire.link, payload,
                 queue.front().payload);
        else
            left = queue.front();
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
    TransmitRecord transmit{wire.t_end, wire.link, payload};
    defer(edge_, [=](TrackerModel& m) { m.on_transmit(transmit); });

    if (type == PL_UPDATE) {
        pin_updates_++;
        check_order(wire.link, payload_conn(payload), payload_psn(payload), wire.t_end, left);
        pin_update(wire.link, payload_conn(payload), payload_psn(payload), wire.t_end, moved_.count(payload) != 0);
        if (fabric_ && !closing_) fabric_->on_update(payload_conn(payload), payload_psn(payload), wire.t_end);
    }
}

// An engine that drops its lock to ask for retraining loses the payload frames that end before we
// answer with training frames. The model is told that they left, an update counts as flushed, and a
// request is asked for again when its handle times out.
void Checker::on_outbound_unheard(const WireFrame& wire)
{
    uint64_t payload = wire.frame.payload;
    now_ = std::max(now_, wire.t_end);
    if (payload_type(payload) == PL_REQUEST) {
        std::deque<uint64_t>& requests = req_queue_[wire.link];
        auto it = std::find(requests.begin(), requests.end(), payload);
        if (it == requests.end()) {
            if (!closing_)
                fail("link %u: request %09" PRIx64 " lost at the engine, none routed to this link", wire.link, payload);
            return;
        }
        requests.erase(it);
        next_request_take(wire.link, payload);
        TransmitRecord transmit{wire.t_end, wire.link, payload};
        defer(edge_, [=](TrackerModel& m) { m.on_transmit(transmit); });
        return;
    }

    std::deque<Owed>& queue = pin_queue_[wire.link];
    if (queue.empty()) {
        if (!closing_) fail("link %u: payload %09" PRIx64 " lost at the engine, none routed to this link", wire.link, payload);
        return;
    }
    if (queue.front().payload != payload)
        fail("link %u: payload %09" PRIx64 " lost at the engine, %09" PRIx64 " was routed first", wire.link, payload,
             queue.front().payload);
    Owed owed = queue.front();
    queue.pop_front();
    owed.reset_at = now_;
    flush_owed(wire.link, owed, "engine's lock loss");
}

void Checker::pin_update(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, bool moved)
{
    ConnTrack& c = track(conn);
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
    } else if (!core_resets_.empty() && ack < sent_.size() && sent_[ack].t_first < core_resets_.back().units_at) {
        reason = "ACK sent before the handle rings had cleared after the core reset";
    } else if (flush_covers(conn, first)) {
        reason = "an earlier update flushed by a transmit reset, lost at an engine, or waiting behind it";
    } else if (moved) {
        reason = "update moved off a link that stopped being live";
    } else if (ack < sent_.size() && sent_[ack].parked && !sent_[ack].cached) {
        reason = "ACK of a connection that had no line when it reached the pins";
    } else if (trace_->overload && fifo_wait > kFifoWait) {
        char text[80];
        snprintf(text, sizeof text, "ACK waited %.0f ns for steering", ns(fifo_wait));
        reason = text;
    }
    bool held = !reason.empty();
    if (!held && !core_resets_.empty() && ack < sent_.size() && sent_[ack].t_first >= core_resets_.back().drained_at &&
        sent_[ack].t_first >= core_resets_.back().units_at)
        core_resets_.back().checked++;
    // An ACK that reached the pins with its connection cached and still parked is held to the
    // bound like any other. It parked behind the entries of a line flagged parked-behind, or
    // after its connection lost the line while the ACK waited for steering.
    if (!held && ack < sent_.size() && sent_[ack].parked) {
        Latency& parked = sent_[ack].behind ? worst_behind_ : worst_evicted_;
        (sent_[ack].behind ? behind_samples_ : evicted_samples_)++;
        if (latency >= parked.value) parked = Latency{latency, conn, first, c.enable_event[first], link, t_end};
    }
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

// UPDATE ORDER ON A LINK
// Each update at the pins is compared with the furthest earlier update of its connection on that
// link since the last core reset. An update moved off a link that stopped being live may be
// behind it, and does not set the furthest edge.
void Checker::check_order(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, const Owed& owed)
{
    LinkOrder& last = track(conn).order[link];
    if (last.seen) order_compared_++;
    bool behind = last.seen && ((psn - last.edge) & 0xFFFFFF) >= (1u << 23);
    if (behind && owed.moved) {
        order_moved_++;
        return;
    }
    if (behind) {
        order_behind_++;
        auto at = [&](uint64_t t) { return ns(t - std::min(t, origin_)); };
        fail("link %u conn %u: %s with edge %u ends at the pins at %.1f ns (routed at %.1f ns), behind the %s with "
             "edge %u that ended at %.1f ns (routed at %.1f ns), and it was not moved off a link that stopped being "
             "live",
             link, conn, owed.refresh ? "refresh" : "update", psn, at(t_end), at(owed.routed_at),
             last.refresh ? "refresh" : "update", last.edge, at(last.at), at(last.routed_at));
        return;
    }
    last = LinkOrder{true, psn, t_end, owed.routed_at, owed.refresh};
}

// A refresh taken by the scheduler is followed up to its route. A scan update of its connection with
// an edge at or beyond its own, routed while it waits, has overtaken it.
void Checker::follow_refreshes(const CoreSample& s)
{
    if (s.route && payload_type(s.route_payload) == PL_UPDATE && !s.route_moved) {
        unsigned conn = payload_conn(s.route_payload);
        uint32_t psn = payload_psn(s.route_payload);
        if (s.route_refresh) {
            auto it = std::find_if(refreshes_.begin(), refreshes_.end(),
                                   [&](const PendingRefresh& r) { return r.conn == conn && r.psn == psn; });
            if (it != refreshes_.end()) refreshes_.erase(it);
        } else {
            size_t before = refreshes_.size();
            refreshes_.erase(std::remove_if(refreshes_.begin(), refreshes_.end(),
                                            [&](const PendingRefresh& r) {
                                                return r.conn == conn && ((psn - r.psn) & 0xFFFFFF) < (1u << 23);
                                            }),
                             refreshes_.end());
            refreshes_overtaken_ += before - refreshes_.size();
        }
    }
    if (s.ref_take) {
        refreshes_taken_++;
        refreshes_.push_back(PendingRefresh{s.ref_conn, s.ref_psn});
    }
}

// END OF RUN
void Checker::finish(uint64_t now, const CoreSample& last)
{
    now_ = now;
    release(~uint64_t(0));
    if (trace_->served) check_served(last);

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
        if (engines_[k]->queued_trace() && !trace_->miss_xoff)
            fail("link %u: %zu trace events were never sent", k, engines_[k]->queued_trace());
    }
    if (!route_queue_.empty()) fail("%zu updates from the scan were never routed", route_queue_.size());
    for (unsigned k = 0; k < 4; k++)
        if (!req_queue_[k].empty())
            fail("link %u: %zu routed requests never reached the pins, first %09" PRIx64, k, req_queue_[k].size(),
                 req_queue_[k].front());

    // expectations of the timeout, request and cache units
    if (trace_->requests >= 0 && long(pin_requests_) != trace_->requests)
        fail("%" PRIu64 " retransmit requests reached the pins, %ld expected", pin_requests_, trace_->requests);
    if (trace_->park_xoff && !park_xoff_raised_) fail("the parked-age XOFF was never raised");
    if (trace_->evictions >= 0 && long(evictions_) < trace_->evictions)
        fail("%" PRIu64 " evictions, at least %ld expected", evictions_, trace_->evictions);
    for (Move& move : moves_)
        if (move.ended && !move.done && move.filled >= 0) finish_move(move);
    if (trace_->eviction_bound)
        for (const Move& move : moves_)
            if (!move.done)
                fail("evict and fill of line %u, conn %d out, %s", move.line, move.evicted,
                     move.ended ? "never mapped a connection in" : "did not end by the end of the run");
    if (fabric_) fabric_->finish(now);
    for (const auto& entry : lost_sends_) {
        const LostTrack& lost = entry.second;
        unsigned conn = unsigned(entry.first >> 24);
        uint32_t psn = uint32_t(entry.first & 0xFFFFFF);
        if (!lost.requests)
            fail("conn %u PSN %u, lost with the bad frames of trace line %d, was never requested", conn, psn, lost.line);
        else if (lost.requests > 1)
            fail("conn %u PSN %u, lost with the bad frames of trace line %d, was requested %u times, once expected",
                 conn, psn, lost.line, lost.requests);
        if (lost.requests && lost.first_request > origin_ + lost.loss + lost_bound_)
            fail("conn %u PSN %u, lost with the bad frames of trace line %d, was first requested %.3f us after them, "
                 "the bound is %.3f us",
                 conn, psn, lost.line, double(lost.first_request - origin_ - lost.loss) / 1e9,
                 double(lost_bound_) / 1e9);
    }

    // outcomes the trace names
    if (trace_->no_resends && engine_resends_)
        fail("the engines resent %" PRIu64 " packets and the trace expects none. The first is %s. %s",
             engine_resends_, describe(first_resend_).c_str(),
             ack_fate(event_conn(sent_[first_resend_].word), event_psn(sent_[first_resend_].word)).c_str());
    for (const auto& edge : trace_->edges) {
        const ConnTrack& c = conns_[edge.first];
        if (c.delivered != edge.second)
            fail("conn %u: the edge at the pins ends at %u, %u expected. %s", edge.first, c.delivered, edge.second,
                 ack_fate(edge.first, c.delivered).c_str());
    }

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
        else if (c.delivered < c.frontier && options_.timeout_units)
            fail("conn %u: an update beyond %u was flushed by a transmit queue reset or lost at an engine, and the edge "
                 "%u was never sent again",
                 conn, c.delivered, c.frontier);
        if (stalled.count(conn)) continue;
        bool hole = c.highest_acked >= c.frontier;
        bool expected = std::find(trace_->holes.begin(), trace_->holes.end(), std::make_pair(conn, c.frontier)) !=
                        trace_->holes.end();
        bool lost = lost_psns.count((uint64_t(conn) << 24) | c.frontier) != 0;
        if (hole && (expected || lost)) holes_seen_.emplace_back(conn, c.frontier);
        if (hole && !expected && !lost)
            fail("conn %u: the edge stops at unacknowledged PSN %u below acknowledged PSN %u", conn, c.frontier,
                 c.highest_acked);
        if (model_->connection_edge(conn) != c.delivered && c.cached && (!short_by_flush || options_.timeout_units))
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
    if (!drops_waiting_.empty())
        fail("%zu drain drops never committed on the SRAM path, the first op %u conn %u PSN %u", drops_waiting_.size(),
             drops_waiting_.front().second.code, drops_waiting_.front().second.conn, drops_waiting_.front().second.psn);
    // Entries the drain has popped but not yet decided are still parked for the model.
    if (options_.timeout_units && !epoch_ && long(last.miss_count) + long(pops_ - drains_) != long(model_->parked_count()))
        fail("the miss buffer and the drain hold %ld entries, the model %zu", long(last.miss_count) + long(pops_ - drains_),
             model_->parked_count());
    if (trace_->parked != -1) {
        long expected = trace_->parked;
        if (expected == kParkedSent) {
            expected = 0;
            for (const Sent& s : sent_)
                if (!conns_[event_conn(s.word)].cached) expected += s.state == 1 && !s.diverted;
        }
        // the drain empties the miss buffer into the banks or the SRAM
        long buffered = long(last.miss_count) + long(pops_ - drains_);
        if (long(outcome_count_[OUT_PARKED]) != expected)
            fail("parked events: steering parked %" PRIu64 ", expected %ld", outcome_count_[OUT_PARKED], expected);
        if (options_.timeout_units && (buffered != 0 || model_->parked_count() != 0))
            fail("parked events left at the end: miss buffer and drain %ld, model %zu", buffered,
                 model_->parked_count());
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
        // The scheduler routes around a transmit queue in reset, so an update written in the first
        // cycle after it is not guaranteed. The report says whether the access was exercised.
        if (!first_write) first_write_missed_[side]++;
    }

    if (list_count_ >= 0 && long(listed_.size()) != list_count_)
        fail("%zu edge moves from ACKs at or after %.0f ns, %ld expected", listed_.size(), ns(list_from_),
             list_count_);
    if (overtaken_expected_ >= 0 && long(refreshes_overtaken_) < overtaken_expected_)
        fail("%" PRIu64 " refreshes were overtaken in the scheduler by a newer scan update of their connection, at "
             "least %ld expected", refreshes_overtaken_, overtaken_expected_);

    // reference model
    release(~uint64_t(0));
    if (!model_->finish()) {
        const std::vector<std::string>& errors = model_->errors();
        for (size_t i = 0; i < errors.size() && i < options_.errors_printed; i++)
            fprintf(stderr, "MODEL: %s\n", errors[i].c_str());
        fail("the reference model reported %zu errors", errors.size());
    }
}

// The head of the drain waits for one evict and fill at most, so a drain that decides nothing for
// kDrainStall while the miss buffer holds entries has stopped.
void Checker::check_drain_moves(uint64_t now, const CoreSample& s)
{
    if (drain_moved_at_ == kNever || s.mb_take || s.direct_take || (s.miss_count == 0 && pops_ == drains_)) {
        drain_moved_at_ = now;
        return;
    }
    if (drain_stalled_ || now < drain_moved_at_ + kDrainStall) return;
    drain_stalled_ = true;
    size_t oldest = ~size_t(0);
    for (const std::deque<size_t>& parked : parked_)
        if (!parked.empty() && (oldest == ~size_t(0) || sent_[parked.front()].taken_at < sent_[oldest].taken_at))
            oldest = parked.front();
    char eviction[120] = "";
    if (evict_started_at_ != kNever)
        snprintf(eviction, sizeof eviction, ". The eviction of conn %d, begun at %.3f us, has not ended", evict_conn_,
                 double(evict_started_at_ - origin_) / 1e9);
    fail("the drain has decided nothing since %.3f us with %u entries in the miss buffer. The oldest parked event "
         "not applied is %s%s",
         double(drain_moved_at_ - std::min(drain_moved_at_, origin_)) / 1e9, s.miss_count,
         oldest == ~size_t(0) ? "none" : describe(oldest).c_str(), eviction);
}

// A fill demand is raised by an ACK that the SRAM path commits at its connection's context edge, once
// until the connection's map insertion. While the oldest demand has waited more than PARK_AGE ticks and
// no line is between its map removal and its insertion, park_xoff must be on by one tick and
// kParkXoffLag after the later of the demand's PARK_AGE-th tick and its becoming the oldest.
void Checker::check_park_age(uint64_t now, const CoreSample& s)
{
    // context edges and moves
    if (s.sweep && s.sweep_line < 24) {
        int conn = line_conn_[s.sweep_line] >= 0 ? line_conn_[s.sweep_line] : line_leaving_[s.sweep_line];
        if (conn >= 0) context_edge_[unsigned(conn)] = s.sweep_new;
    }
    if (s.map_remove && s.map_remove_line < 24) lines_moving_ |= 1u << s.map_remove_line;
    if (s.map_insert && s.map_insert_line < 24) {
        lines_moving_ &= ~(1u << s.map_insert_line);
        auto served = std::find_if(demands_.begin(), demands_.end(),
                                   [&](const Demand& d) { return d.conn == s.map_insert_conn; });
        if (served != demands_.end()) demands_.erase(served);
    }

    // new demands
    if (s.sp_valid && s.sp_window == 0) {
        BankOp op = decode_op_words(s.sp_op);
        unsigned conn = op.conn & 0x3FF;
        bool waiting = std::any_of(demands_.begin(), demands_.end(), [&](const Demand& d) { return d.conn == conn; });
        if (op.code == OPC_ACK && op.psn == context_edge_[conn] && !waiting) {
            demands_.push_back(Demand{conn, now});
            demands_raised_++;
            if (options_.verbose)
                fprintf(stderr, "%.3f ns: fill demand of conn %u\n", ns(now - std::min(now, origin_)), conn);
        }
    }
    if (options_.verbose && s.park_xoff != park_xoff_seen_)
        fprintf(stderr, "%.3f ns: park_xoff %d\n", ns(now - std::min(now, origin_)), s.park_xoff);
    park_xoff_seen_ = s.park_xoff;

    if (demands_.empty() || lines_moving_) {
        head_since_ = kNever;
        return;
    }
    if (head_since_ == kNever) {
        head_since_ = now;
        head_due_ = head_xoff_ = head_late_ = false;
    }
    if (!started()) return;
    const Demand& oldest = demands_.front();
    const TimerSpan& timers = timer_spans_.back();
    uint64_t start = std::max(oldest.raised + timers.park_age * timers.tick, head_since_);
    if (now > start && !head_due_) {
        head_due_ = true;
        park_xoff_due_++;
    }
    if (s.park_xoff) {
        if (!head_xoff_ && now > start) park_xoff_worst_ = std::max(park_xoff_worst_, now - start);
        head_xoff_ = true;
        return;
    }
    if (head_xoff_ || head_late_ || now <= start + timers.tick + kParkXoffLag) return;
    head_late_ = true;
    park_xoff_late_++;
    fail("conn %u: the oldest fill demand, raised at %.3f us, is due its parked-age XOFF from %.3f us (PARK_AGE "
         "%u, no eviction running since %.3f us), and the XOFF is still off %.3f us later",
         oldest.conn, double(oldest.raised - std::min(oldest.raised, origin_)) / 1e9,
         double(start - std::min(start, origin_)) / 1e9, timers.park_age,
         double(head_since_ - std::min(head_since_, origin_)) / 1e9, double(now - start) / 1e9);
}

// The first ACK of the PSN that left an engine in a good frame, and what became of it
std::string Checker::ack_fate(unsigned conn, uint32_t psn) const
{
    char text[300];
    for (size_t i = 0; i < sent_.size(); i++) {
        const Sent& s = sent_[i];
        if (s.bad_crc || event_type(s.word) != 3 || event_conn(s.word) != conn || event_psn(s.word) != psn ||
            s.epoch != epoch_)
            continue;
        const char* state = s.state == 1 ? (s.committed_at ? "committed" : s.parked ? "parked" : "taken by steering")
                                         : s.state == 2 ? "lost to " : "still on the wire";
        snprintf(text, sizeof text, "The first %s reached the pins and was %s%s", describe(i).c_str(), state,
                 s.state == 2 ? s.cause.c_str() : "");
        return text;
    }
    snprintf(text, sizeof text, "No ACK of PSN %u reached the pins in a good frame", psn);
    return text;
}

// Every parked event applied, and every connection whose ACKs steering took given an edge past them.
// These come first and in a few lines, because a frozen drain also leaves events in the engines and
// lost packets unrequested, and those failures follow.
void Checker::check_served(const CoreSample& last)
{
    size_t unapplied = 0, owners = 0, oldest = ~size_t(0);
    for (unsigned conn = 0; conn < 1024; conn++) {
        if (parked_[conn].empty()) continue;
        owners++;
        unapplied += parked_[conn].size();
        size_t first = parked_[conn].front();
        if (oldest == ~size_t(0) || sent_[first].taken_at < sent_[oldest].taken_at) oldest = first;
    }
    long buffered = long(last.miss_count) + long(pops_ - drains_);
    char oldest_text[300] = "";
    if (unapplied)
        snprintf(oldest_text, sizeof oldest_text, ". The oldest is %s, parked at %.3f us", describe(oldest).c_str(),
                 double(sent_[oldest].taken_at - origin_) / 1e9);
    if (unapplied || buffered)
        fail("the miss buffer and the drain hold %ld entries at the end, and %zu parked events of %zu connections "
             "were never applied%s", buffered, unapplied, owners, oldest_text);

    std::map<unsigned, std::pair<uint32_t, std::unordered_set<uint32_t>>> seen;   // lowest send, ACKs taken
    for (const Sent& s : sent_) {
        if (s.epoch != epoch_ || s.state != 1) continue;
        unsigned type = event_type(s.word), conn = event_conn(s.word);
        uint32_t psn = event_psn(s.word);
        auto found = seen.find(conn);
        if (found == seen.end())
            found = seen.emplace(conn, std::make_pair(~uint32_t(0), std::unordered_set<uint32_t>())).first;
        if (type == 1) found->second.first = std::min(found->second.first, psn);
        if (type == 3) found->second.second.insert(psn);
    }
    std::string unserved;
    size_t count = 0, waiting = 0;
    for (const auto& entry : seen) {
        unsigned conn = entry.first;
        uint32_t edge = entry.second.first;
        if (edge == ~uint32_t(0) || !entry.second.second.count(edge)) continue;
        while (entry.second.second.count(edge)) edge++;
        const ConnTrack& c = conns_[conn];
        if (c.delivered >= edge) continue;
        int line = cached_line(conn);
        waiting += line < 0;
        if (count++ < 4) {
            char text[200];
            snprintf(text, sizeof text, "%sconn %u at %u of %u, %s, %zu parked events", count > 1 ? "; " : "", conn,
                     c.delivered, edge, line < 0 ? "waiting for a line" : ("on line " + std::to_string(line)).c_str(),
                     parked_[conn].size());
            unserved += text;
        }
    }
    if (count)
        fail("%zu connections end with the edge at the pins short of the ACKs steering took, %zu of them waiting for "
             "a line: %s%s",
             count, waiting, unserved.c_str(), count > 4 ? " and more" : "");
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
    for (unsigned d = 0; d < 16; d++)
        if (d < 7 || decisions_[d]) fprintf(out, " %s %" PRIu64, decision_name(d), decisions_[d]);
    fprintf(out, "\n");
    if (options_.timeout_units)
        fprintf(out,
                "timeout units    ticks %" PRIu64 ", takes %" PRIu64 ", candidates %" PRIu64
                " (timeout %" PRIu64 ", silence %" PRIu64 ", lost link %" PRIu64 ", early %" PRIu64 "), rewind lane %" PRIu64
                ", drained %" PRIu64 ", SRAM path commits %" PRIu64 ", checks %" PRIu64 " (kept %" PRIu64
                "), discarded at the links %" PRIu64 ", parked-age XOFF raised %" PRIu64 " times\n",
                ticks_, takes_, candidates_, reasons_[0], reasons_[1], reasons_[2], reasons_[3], rewinds_, drains_, sram_commits_, checks_, kept_, discards_,
                park_xoff_raised_);
    if (trace_->park_age)
        fprintf(out, "parked age       %" PRIu64 " fill demands, XOFF due %" PRIu64 " times, %" PRIu64 " of them late, "
                "on at most %.3f us after its due time\n", demands_raised_, park_xoff_due_, park_xoff_late_,
                double(park_xoff_worst_) / 1e9);
    if (lost_taken_ || lost_steered_)
        fprintf(out,
                "lost reports     taken %" PRIu64 ", offered to the arbiter %" PRIu64 ", dropped %" PRIu64
                ", steered as sends %" PRIu64 "\n",
                lost_taken_, lost_issued_, lost_dropped_, lost_steered_);
    if (!concurrent_acks_.empty()) {
        fprintf(out, "acked after check %zu kept requests whose ACK committed at or after the check's accept edge:",
                concurrent_acks_.size());
        for (size_t i = 0; i < concurrent_acks_.size() && i < 16; i++) {
            const ConcurrentAck& a = concurrent_acks_[i];
            fprintf(out, " conn %u PSN %u (accept %" PRIu64 ", ACK %" PRIu64 ")", a.conn, a.psn, a.accept, a.acked);
        }
        fprintf(out, "\n");
    }
    if (late_rewinds_ || late_drains_ || late_candidates_)
        fprintf(out, "late records     %" PRIu64 " rewind-lane, %" PRIu64 " drain and %" PRIu64
                " candidate records came more than %" PRIu64 " edges after their take, pop or queue write and were given at their own edge, a candidate with its queue write\n",
                late_rewinds_, late_drains_, late_candidates_, kRecordLag);
    if (evictions_ || trace_->evictions >= 0) {
        fprintf(out, "evictions        %" PRIu64 ":", evictions_);
        for (const auto& e : eviction_times_) fprintf(out, " line %u %.1f us", e.first, double(e.second) / 1e9);
        fprintf(out, "\n");
    }
    for (const std::string& note : move_notes_) fprintf(out, "evict and fill   %s at the SRAM\n", note.c_str());
    if (timeout_requests_)
        fprintf(out, "handle timeouts  %" PRIu64 " requests at the pins, the earliest %.3f us after its take against "
                "%.3f us, %" PRIu64 " early\n", timeout_requests_, double(earliest_timeout_) / 1e9,
                double(earliest_timeout_bound_) / 1e9, early_timeouts_);
    if (fabric_) fabric_->report(out);
    struct PlaneLoss {
        size_t packets = 0, requested = 0;
        uint64_t last = 0;                // first request of the last packet requested, after the loss
    };
    std::map<int, PlaneLoss> plane_losses;   // by trace line
    for (const auto& entry : lost_sends_) {
        const LostTrack& lost = entry.second;
        PlaneLoss& loss = plane_losses[lost.line];
        loss.packets++;
        if (!lost.requests) continue;
        loss.requested++;
        loss.last = std::max(loss.last, lost.first_request - origin_ - lost.loss);
    }
    for (const auto& entry : plane_losses)
        fprintf(out, "lost plane: %zu packets lost with the bad frames of trace line %d, %zu requested, the last first "
                "%.3f us after them\n", entry.second.packets, entry.first, entry.second.requested,
                double(entry.second.last) / 1e9);
    for (unsigned side = 0; side < 2; side++)
        if (first_write_missed_[side])
            fprintf(out, "queue reset      no update was written in the first cycle after the %s transmit queue reset\n",
                    side ? "right" : "left");
    for (const std::string& note : notes_) fprintf(out, "%s\n", note.c_str());
    fprintf(out, "scan and pins    sweeps %" PRIu64 ", routes %" PRIu64 ", updates %" PRIu64 ", requests %" PRIu64
            "\n", sweeps_, routes_, pin_updates_, pin_requests_);
    fprintf(out, "update order     %" PRIu64 " updates compared with the furthest earlier one of their connection on "
            "their link, %" PRIu64 " behind it, %" PRIu64 " of them moved; %" PRIu64 " refreshes taken, %" PRIu64
            " overtaken by a newer scan update\n",
            order_compared_, order_behind_ + order_moved_, order_moved_, refreshes_taken_, refreshes_overtaken_);
    if (last_take_ > first_take_ && first_take_ != kNever)
        fprintf(out, "event rate       %.2f M events/s taken by steering from %.3f us to %.3f us\n",
                double(taken_in_traffic_ - 1) / (double(last_take_ - first_take_) / 1e9),
                double(first_take_ - origin_) / 1e9, double(last_take_ - origin_) / 1e9);
    if (stalled_)
        fprintf(out, "stalled          %zu connections still have events held in the engines\n", stalled_);
    if (parked_expected_ >= 0)
        fprintf(out, "parked           %ld events of uncached connections\n", parked_expected_);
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
                "hole             conn %u stops at PSN %u after a lost event\n",
                hole.first, hole.second);
    auto us = [&](uint64_t t) { return origin_ == kNever || t < origin_ ? 0.0 : double(t - origin_) / 1e9; };
    for (const PinEvent& pin : pins_)
        fprintf(out, "board            %s at %.0f ns for %.0f ns (trace line %d)\n", pin_event_name(pin.kind),
                ns(pin.start), ns(pin.duration), pin.line);
    for (const CoreReset& r : core_resets_) {
        fprintf(out,
                "core reset       seen at %.3f us, released at %.3f us, in_ready %" PRIu64
                " cycles later, rings and contexts cleared at %.3f us, receive FIFOs drained at %.3f us and %" PRIu64 " edge moves checked after it; lost %" PRIu64 " events on the wire and %" PRIu64 " in steering, %" PRIu64
                " dispatched and not committed, %" PRIu64 " updates not routed, %" PRIu64 " payloads flushed and %" PRIu64
                " chosen before it sent\n",
                us(r.assert_at), r.release_at == kNever ? 0.0 : us(r.release_at),
                r.ready_edge ? r.ready_edge - r.release_edge : 0, r.units_at == kNever ? 0.0 : us(r.units_at),
                r.drained_at == kNever ? 0.0 : us(r.drained_at), r.checked, r.wire, r.steering, r.uncommitted, r.unrouted,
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
                tx && !options_.timeout_units ? ", an expected loss without the edge resend" : "",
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
    print_latency("parked behind   ", worst_behind_, behind_samples_);
    print_latency("parked, evicted ", worst_evicted_, evicted_samples_);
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
