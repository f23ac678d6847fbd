#include "fabric.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>

#include "frames.h"
#include "link_model.h"

namespace tb {

namespace {
double us(uint64_t fs) { return double(fs) / 1e9; }
}  // namespace

Fabric::Fabric(const Trace* trace, const FabricConfig& config, Failure failure)
    : trace_(trace), config_(config), failure_(std::move(failure)), random_(config.seed)
{
}

void Fabric::fail(const char* format, ...)
{
    char text[400];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    failures_++;
    failure_(text);
}

void Fabric::set_origin(uint64_t origin)
{
    origin_ = origin;
    for (const TraceWindow& w : trace_->windows)
        if (w.kind == WIN_LINKLOSS) {
            Loss loss;
            loss.link = w.link;
            loss.stop = origin + w.start;
            loss.line = w.line;
            losses_.push_back(loss);
        }
    for (const LostSend& lost : trace_->lost_sends)
        bad_frame_losses_[(uint64_t(lost.conn) << 24) | lost.psn] = origin + lost.loss;
}

bool Fabric::path_dead(unsigned path, uint64_t t) const
{
    for (const PathDead& d : trace_->dead_paths)
        if (d.path == path && t >= origin_ + d.start && t < origin_ + d.start + d.duration) return true;
    return false;
}

// A plane is not used for an ACK from 2 us before its clock stops until 20 us after it runs again,
// which covers its retraining.
bool Fabric::link_stopped(unsigned link, uint64_t t) const
{
    for (const TraceWindow& w : trace_->windows)
        if (w.link == link && (w.kind == WIN_LINKLOSS || w.kind == WIN_CLOCKSTOP) &&
            t + 2000000000ull >= origin_ + w.start && t < origin_ + w.start + w.duration + 20000000000ull)
            return true;
    return false;
}

std::pair<double, double> Fabric::ack_delay(unsigned conn) const
{
    auto it = trace_->ack_delay.find(conn);
    return it == trace_->ack_delay.end() ? std::make_pair(300.0, 2000.0) : it->second;
}

const TraceEvent* Fabric::make(uint64_t time, unsigned link, unsigned type, unsigned conn, uint32_t psn, unsigned path)
{
    TraceEvent ev;
    ev.time = time;
    ev.link = link;
    ev.word = make_event(type, conn, psn, path);
    ev.line = -1;
    made_.push_back(ev);
    return &made_.back();
}

// Link losses and dead paths take the ACKs not yet on the wire when they begin, and a core reset
// restarts every connection.
void Fabric::apply_events(uint64_t now)
{
    while (restart_next_ < restarts_.size() && now >= restarts_[restart_next_]) {
        restart_next_++;
        packets_.clear();
        furthest_.clear();
        waiting_.clear();
    }
    for (size_t i = 0; i < losses_.size(); i++) {
        Loss& loss = losses_[i];
        if (loss.applied || now < loss.stop) continue;
        loss.applied = true;
        for (auto& entry : packets_) {
            Packet& p = entry.second;
            if (p.plane != loss.link || p.acked || p.lost) continue;
            p.lost = true;
            p.loss = int(i);
            p.loss_at = loss.stop;
            p.requests_before_loss = p.requests;
            loss.packets++;
            lost_packets_++;
        }
    }
    for (; dead_next_ < trace_->dead_paths.size(); dead_next_++) {
        const PathDead& d = trace_->dead_paths[dead_next_];
        if (now < origin_ + d.start) break;
        for (auto& entry : packets_) {
            Packet& p = entry.second;
            if (p.path != d.path || p.acked || p.lost) continue;
            p.lost = true;
            lost_packets_++;
        }
    }
}

bool Fabric::on_wire(unsigned link, const TraceEvent* event, uint64_t t_first)
{
    apply_events(t_first);
    unsigned type = event_type(event->word), conn = event_conn(event->word), path = event_path(event->word);
    uint32_t psn = event_psn(event->word);
    Packet& p = packet(conn, psn);

    if (type == 1 || type == 2) {
        if (!p.sent) {
            p.sent = true;
            p.sent_at = t_first;
            p.plane = event_lost(event->word) ? (path >> 4) & 3 : link;
            p.line = event->line;
            p.unrecorded = event->bad_crc;

            // A lost report of a send that was due before a link loss of its plane reports a packet
            // that went out on that plane before the stop.
            for (size_t i = 0; event_lost(event->word) && i < losses_.size() && !p.lost; i++) {
                Loss& loss = losses_[i];
                if (!loss.applied || loss.link != p.plane || origin_ + event->time > loss.stop) continue;
                p.lost = true;
                p.loss = int(i);
                p.loss_at = loss.stop;
                loss.packets++;
                lost_packets_++;
            }
            auto bad_frames = bad_frame_losses_.find((uint64_t(conn) << 24) | psn);
            if (bad_frames != bad_frame_losses_.end()) p.loss_at = bad_frames->second;
            // An early ACK already on the wire has delivered the packet, so the drop does not apply.
            if ((event->drop || event->drop_ack) && !p.acked) {
                p.lost = p.watched = true;
                lost_packets_++;
            }
        }
        // A resend reported before any request takes a new handle, whose timeout starts again.
        if (!p.requests) p.reported_at = t_first;
        if (event_lost(event->word) && !p.lost_report_at) {
            p.lost_report_at = t_first;
            p.lost_report_link = link;
        }
        p.last_report = t_first;
        p.last_type = type;
        p.path = path;
        if (type == 1 && !event_lost(event->word) && path_dead(path, t_first) && !p.acked && !p.lost) {
            p.lost = true;
            lost_packets_++;
        }
        return true;
    }
    // The original ACK of a packet taken by a link loss stays lost after its request. Only the
    // ACK of the resend, which the fabric makes itself, comes through.
    if (type == 3) {
        if (p.lost || (p.loss >= 0 && event->line >= 0)) {
            lost_acks_++;
            return false;
        }
        p.acked = true;
    }
    return true;
}

// The engine takes every send of the plane that it holds unacknowledged and whose report left in
// the 2 us before, or has not left yet, and reports each once with the lost bit. The reports wait
// for a link in release_lost.
void Fabric::on_link_training(unsigned plane, uint64_t now)
{
    apply_events(now);
    release_lost(now);
    constexpr uint64_t kReportSpan = 2000000000;   // fs

    std::vector<const TraceEvent*> held = engines_[plane]->take_held_sends(plane, now);
    std::vector<std::pair<uint64_t, TraceEvent*>> reports;
    for (const auto& entry : packets_) {
        const Packet& p = entry.second;
        if (!p.sent || p.acked || ((p.path >> 4) & 3) != plane || p.last_report + kReportSpan < now) continue;
        unsigned conn = unsigned(entry.first >> 24);
        uint32_t psn = uint32_t(entry.first & 0xFFFFFF);
        bool waiting = std::any_of(held.begin(), held.end(), [&](const TraceEvent* ev) {
            return event_conn(ev->word) == conn && event_psn(ev->word) == psn;
        });
        if (waiting) continue;
        make(now - origin_, plane, p.last_type, conn, psn, p.path);
        made_.back().word |= kEventLost;
        made_.back().line = p.line;
        reports.emplace_back(p.last_report, &made_.back());
    }
    std::sort(reports.begin(), reports.end(),
              [](const std::pair<uint64_t, TraceEvent*>& a, const std::pair<uint64_t, TraceEvent*>& b) {
                  return a.first < b.first;
              });
    LostRun run;
    run.plane = plane;
    run.turn = now;
    for (const auto& report : reports) run.reports.push_back(report.second);
    for (const TraceEvent* ev : held) {
        made_.push_back(*ev);
        made_.back().word |= kEventLost;
        run.reports.push_back(&made_.back());
    }
    lost_report_runs_++;
    lost_reports_ += run.reports.size();
    waiting_.push_back(std::move(run));
}

// The reports go ahead of the engine's other events on their own link once it carries our data
// frames again. After 64 us without that they go on the first link in the order k+1, k+2, k+3
// that carries our data frames and is not in our XOFF, or else the first that carries our data
// frames, and with neither they stay on their own link.
void Fabric::release_lost(uint64_t now)
{
    if (waiting_.empty()) return;
    apply_events(now);
    constexpr uint64_t kOwnLinkWait = 64000000000;   // fs
    for (auto run = waiting_.begin(); run != waiting_.end();) {
        unsigned target = run->plane;
        if (engines_[run->plane]->data_since() <= run->turn) {
            if (now < run->turn + kOwnLinkWait) {
                ++run;
                continue;
            }
            bool found = false;
            for (int pass = 0; pass < 2 && !found; pass++)
                for (unsigned step = 1; step <= 3 && !found; step++) {
                    unsigned link = (run->plane + step) & 3;
                    Engine* e = engines_[link];
                    if (e && e->receiving_data() && (pass == 1 || !e->our_xoff())) {
                        target = link;
                        found = true;
                    }
                }
            if (target != run->plane) lost_runs_moved_++;
        }
        std::vector<const TraceEvent*> queue;
        for (TraceEvent* ev : run->reports) {
            ev->link = target;
            queue.push_back(ev);
        }
        engines_[target]->push_lost(queue);
        run = waiting_.erase(run);
    }
}

void Fabric::on_request(unsigned link, unsigned conn, uint32_t psn, uint64_t t_end, uint64_t taken_at)
{
    apply_events(t_end);
    requests_++;
    auto it = packets_.find((uint64_t(conn) << 24) | psn);
    if (it == packets_.end() || !it->second.sent) {
        fail("link %u: retransmit request for conn %u PSN %u, which the engines never sent", link, conn, psn);
        return;
    }
    Packet& p = it->second;
    if (p.loss_at && t_end >= p.loss_at && !p.asked_after_loss) p.asked_after_loss = t_end;

    // A resend needs HANDLE_TIMEOUT x TICK to be acknowledged before the tracker may ask again. That
    // time runs from the take of the earlier request's handle, which may precede the request at the
    // pins by a wait in the miss buffer. A link loss after the earlier request may take the resend or
    // its ACK, and the lost-link walk then asks again at once.
    uint64_t guard = config_.handle_timeout * config_.tick - config_.tick;
    bool lost_since = p.loss >= 0 && losses_[size_t(p.loss)].stop > p.last_asked;
    if (p.asked && !lost_since && t_end < p.last_taken + guard)
        fail("link %u: second request for conn %u PSN %u %.3f us after the first and %.3f us after the take of its "
             "handle, before its resend could be acknowledged",
             link, conn, psn, us(t_end - p.last_asked), us(t_end - p.last_taken));
    p.asked++;
    p.last_asked = t_end;
    p.last_taken = std::min(taken_at, t_end);
    uint64_t answer_at = t_end + config_.request_delay;

    // A packet whose ACK the engines have sent is released. The engine reports that ACK again on
    // the link of the request, because the ACK may have been lost with a link, and resends nothing.
    if (p.acked) {
        repeated_acks_++;
        engines_[link]->insert(make(answer_at - origin_, link, 3, conn, psn, p.path));
        return;
    }

    if (!p.requests) p.first_request = t_end;
    p.requests++;
    p.last_request = t_end;
    if (p.loss >= 0) losses_[size_t(p.loss)].last_request = std::max(losses_[size_t(p.loss)].last_request, t_end);

    // The engine resends on the plane the request came in on and acknowledges the resend later on a
    // random plane that is running.
    unsigned resend_path = link * 16 + (p.path & 15);
    const TraceEvent* resend = make(answer_at - origin_, link, 2, conn, psn, resend_path);
    engines_[link]->insert(resend);
    resends_++;
    p.lost = false;
    // A packet lost with its link had its ACK delay set long only to place the ACK after the stop.
    // Its resend crosses a running plane and is acknowledged within the default range.
    std::pair<double, double> range = p.loss >= 0 ? std::make_pair(300.0, 2000.0) : ack_delay(conn);
    double delay = range.first + (range.second - range.first) * std::uniform_real_distribution<double>(0, 1)(random_);
    uint64_t ack_at = answer_at + uint64_t(delay * 1e6);
    unsigned plane = unsigned(random_() % 4);
    for (unsigned step = 0; step < 4 && link_stopped(plane, ack_at); step++) plane = (plane + 1) & 3;
    engines_[plane]->insert(make(ack_at - origin_, plane, 3, conn, psn, p.path));
}

// An update that repeats the furthest edge the engines have seen asks them to report every send at
// or beyond it that has no ACK yet, each on the plane of its last path.
void Fabric::on_update(unsigned conn, uint32_t psn, uint64_t t_end)
{
    apply_events(t_end);
    auto edge = furthest_.find(conn);
    uint32_t step = edge == furthest_.end() ? 1 : (psn - edge->second) & 0xFFFFFF;
    if (step != 0) {
        if (step < (1u << 23)) furthest_[conn] = psn;
        return;
    }
    refreshes_++;
    auto begin = packets_.lower_bound((uint64_t(conn) << 24) | psn);
    auto end = packets_.lower_bound(uint64_t(conn + 1) << 24);
    for (auto it = begin; it != end; ++it) {
        const Packet& p = it->second;
        if (!p.sent || p.acked) continue;
        uint32_t packet_psn = uint32_t(it->first & 0xFFFFFF);
        unsigned plane = (p.path >> 4) & 3;
        engines_[plane]->insert(make(t_end - origin_, plane, 2, conn, packet_psn, p.path));
        re_reports_++;
    }
}

void Fabric::finish(uint64_t now)
{
    apply_events(now);
    uint64_t bound = config_.handle_timeout * config_.tick + 2 * config_.tick + 20000000000ull;
    // A lost packet whose send record was lost too and that no recorded send of its connection
    // follows is beyond the highest PSN reported sent, so the backstop never checks it. Only an edge
    // refresh, one tick and one walker pass (12.8 us) late at most, gets it reported again.
    uint64_t unrecorded_bound = bound + (config_.edge_refresh + 1) * config_.tick + 12800000000ull;

    // Handle ageing stops while our XOFF holds any engine, so the bound grows by that time. A link
    // that is down carries no events, so our XOFF toward it holds back no ACK and does not count.
    auto merge = [](std::vector<std::pair<uint64_t, uint64_t>> spans) {
        std::sort(spans.begin(), spans.end());
        std::vector<std::pair<uint64_t, uint64_t>> merged;
        for (const auto& span : spans) {
            if (!merged.empty() && span.first <= merged.back().second)
                merged.back().second = std::max(merged.back().second, span.second);
            else
                merged.push_back(span);
        }
        return merged;
    };
    std::vector<std::pair<uint64_t, uint64_t>> held;
    for (Engine* engine : engines_) {
        if (!engine) continue;
        std::vector<std::pair<uint64_t, uint64_t>> down = merge(engine->down_spans(now));
        for (const auto& span : engine->xoff_spans(now)) {
            uint64_t from = span.first;
            for (const auto& gap : down) {
                if (gap.second <= from || gap.first >= span.second) continue;
                if (gap.first > from) held.emplace_back(from, gap.first);
                from = std::max(from, gap.second);
            }
            if (from < span.second) held.emplace_back(from, span.second);
        }
    }
    std::vector<std::pair<uint64_t, uint64_t>> merged = merge(held);
    auto held_between = [&](uint64_t from, uint64_t to) {
        uint64_t total = 0;
        for (const auto& span : merged)
            if (span.second > from && span.first < to) total += std::min(span.second, to) - std::max(span.first, from);
        return total;
    };
    for (const auto& entry : packets_) {
        const Packet& p = entry.second;
        unsigned conn = unsigned(entry.first >> 24);
        uint32_t psn = uint32_t(entry.first & 0xFFFFFF);
        bool must = p.watched || p.loss >= 0 || (p.lost && p.requests == 0);
        if (!must) continue;
        // A loss takes only packets with no ACK by the stop, so a request made before it has not
        // recovered the packet and the walk must ask again. Only requests after the loss count.
        unsigned requests = p.requests - p.requests_before_loss;
        if (requests == 0)
            fail("conn %u PSN %u (trace line %d) was lost at %.3f us and never requested", conn, psn, p.line,
                 us(p.sent_at - std::min(p.sent_at, origin_)));
        else if ((p.watched || p.loss >= 0) && requests > 1)
            fail("conn %u PSN %u was requested %u times, once expected", conn, psn, requests);
        bool last_recorded = true;
        if (p.unrecorded) {
            last_recorded = false;
            for (auto later = std::next(packets_.find(entry.first));
                 later != packets_.end() && (later->first >> 24) == conn; ++later)
                if (later->second.sent && !later->second.unrecorded) last_recorded = true;
        }
        uint64_t limit = (last_recorded ? bound : unrecorded_bound)
                         + (p.requests ? held_between(p.reported_at, p.first_request) : 0);
        if (p.watched && p.requests && p.first_request > p.reported_at + limit)
            fail("conn %u PSN %u was first requested %.3f us after its last send or resend, the bound is %.3f us",
                 conn, psn, us(p.first_request - p.reported_at), us(limit));
    }
    for (const Loss& loss : losses_) {
        if (!loss.applied) {
            fail("the link loss of trace line %d never began", loss.line);
            continue;
        }
        if (loss.last_request > loss.stop + config_.lost_bound)
            fail("link %u lost: last request %.3f us after the stop, the bound is %.3f us", loss.link,
                 us(loss.last_request - loss.stop), us(config_.lost_bound));

        // No other packet may be requested between the stop and the last request of the loss.
        for (const auto& entry : packets_) {
            const Packet& p = entry.second;
            if (p.requests && p.loss < 0 && p.last_request >= loss.stop && p.first_request <= loss.last_request)
                fail("conn %u PSN %u was requested during the recovery of the link loss of trace line %d",
                     unsigned(entry.first >> 24), uint32_t(entry.first & 0xFFFFFF), loss.line);
        }
    }
}

void Fabric::report(FILE* out) const
{
    fprintf(out,
            "fabric           requests %" PRIu64 ", resends %" PRIu64 ", ACKs reported again %" PRIu64 ", refreshes %" PRIu64
            " (%" PRIu64 " sends reported again), lost packets %" PRIu64 ", ACKs lost %" PRIu64 ", lost reports %" PRIu64
            " in %" PRIu64 " runs (%" PRIu64 " moved to another link)\n",
            requests_, resends_, repeated_acks_, refreshes_, re_reports_, lost_packets_, lost_acks_, lost_reports_,
            lost_report_runs_, lost_runs_moved_);
    for (const auto& entry : packets_) {
        const Packet& p = entry.second;
        if (!p.lost_report_at || !p.loss_at) continue;
        fprintf(out, "lost report: conn %u PSN %u (trace line %d) on link %u at %.3f us after the loss, ",
                unsigned(entry.first >> 24), uint32_t(entry.first & 0xFFFFFF), p.line, p.lost_report_link,
                us(p.lost_report_at - std::min(p.lost_report_at, p.loss_at)));
        if (p.asked_after_loss)
            fprintf(out, "first request at %.3f us\n", us(p.asked_after_loss - p.loss_at));
        else
            fprintf(out, "no request\n");
    }
    for (const Loss& loss : losses_) {
        if (!loss.applied) continue;
        if (loss.last_request)
            fprintf(out, "lost link: last request at %.3f us after the stop (link %u, %zu packets lost, trace line %d)\n",
                    us(loss.last_request - loss.stop), loss.link, loss.packets, loss.line);
        else
            fprintf(out, "lost link: no request after the stop (link %u, %zu packets lost, trace line %d)\n", loss.link,
                    loss.packets, loss.line);
    }
}

}  // namespace tb
