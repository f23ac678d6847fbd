#pragma once

#include <deque>
#include <vector>

#include "driver.h"

inline ModelConfig contract_config()
{
    ModelConfig config;
    config.timeout_units = true;
    config.handle_timeout = 5;
    config.path_silence = 30;
    config.trail_timeout = 6;
    config.edge_refresh = 20;
    config.park_age = 4;
    config.evict_idle = 3;
    config.timeout_slack_ticks = 2;
    config.record_lag_edges = 4;
    return config;
}

// Plays the timeout, request, cache and SRAM half of a well-behaved RTL: every record it sends
// follows the rules, with values worked out here. Tests then bend one record to see a rule fail.
struct Contract : Driver {
    struct Taken {
        unsigned conn = 0, slot = 0, path = 0;
        bool rewind = false;
    };
    std::vector<Taken> entries[kLinks];
    std::deque<BankOp> parked;
    unsigned credits[kLinks] = {};
    uint64_t age = 0;
    unsigned direct_action = DRAIN_SRAM;    // the drain's choice for a rewind of the direct port

    struct Request {
        unsigned conn;
        uint32_t psn;
        unsigned ring, handle, link;
    };
    std::vector<Request> made;
    bool no_take = false;      // sends go on without a handle

    explicit Contract(TrackerModel& m) : Driver(m)
    {
        for (auto& ring : entries) ring.assign(kHandles, Taken());
    }

    void tick(unsigned count = 1, bool age_tick = true)
    {
        for (unsigned i = 0; i < count; i++) {
            edge += 4;
            model.on_tick(TickRecord{edge, age_tick});
            if (age_tick) age++;
        }
        model.flush();
    }

    unsigned take(unsigned ring, unsigned conn, uint32_t psn, unsigned path, unsigned lane, bool rewind)
    {
        unsigned handle = head[ring];
        head[ring] = (head[ring] + 1) % kHandles;
        entries[ring][handle] = Taken{conn, psn_slot(psn), path & 15, rewind};
        model.on_take(TakeRecord{edge, ring, handle, conn, psn_slot(psn), path & 15, rewind, lane});
        return handle;
    }

    bool parked_conn(unsigned conn) const
    {
        for (const BankOp& op : parked)
            if (op.conn == conn) return true;
        return false;
    }

    // One event: take, steering outcome, and the bank commit if dispatched. Returns the decision,
    // or 100 + the outcome.
    unsigned ev(unsigned link, unsigned type, unsigned conn, uint32_t psn, unsigned path, bool lost = false)
    {
        uint64_t word = event_word(type, conn, psn, path) | (uint64_t(lost) << 42);
        time += 32000;
        model.on_event_sent(time, link, word);
        edge += 2;
        BankOp op;
        op.code = type == EV_SEND ? OPC_SEND : type == EV_RESEND ? OPC_RESEND : OPC_ACK;
        op.psn = psn;
        op.path = path;
        op.link = link;
        op.conn = conn;
        if (type != EV_ACK) {
            op.ring = link;
            op.handle = no_take ? kNoHandle : take(link, conn, psn, path, link, false);
        }
        SteerRecord rec;
        rec.edge = edge;
        rec.link = link;
        rec.event = word;
        int line = line_of_conn[conn];
        if (line < 0 && !parked_conn(conn)) {
            for (unsigned i = 0; i < kLines && line < 0; i++)
                if (!line_used[i]) line = int(i);
            if (line >= 0) {
                line_used[line] = true;
                line_conn[line] = conn;
                line_edge[line] = 0;
                line_ack_seen[line] = false;
                line_of_conn[conn] = line;
            }
        }
        if (line < 0 || parked_conn(conn)) {
            rec.outcome = OUT_PARKED;
            model.on_steer(rec);
            parked.push_back(op);
            return 100 + OUT_PARKED;
        }
        rec.line = unsigned(line);
        rec.edge_used = line_edge[line];
        uint32_t distance = (psn - line_edge[line]) & kPsnMask;
        rec.outcome = distance < kWindow ? OUT_DISPATCHED : distance >= (1u << 23) ? OUT_BEHIND : OUT_PROTOCOL;
        model.on_steer(rec);
        if (rec.outcome != OUT_DISPATCHED) return 100 + rec.outcome;
        op.line = unsigned(line);
        unsigned decision = commit(op);
        model.flush();
        return decision;
    }

    unsigned csend(unsigned link, unsigned conn, uint32_t psn) { return ev(link, EV_SEND, conn, psn, (link << 4) | (psn & 15)); }
    unsigned cack(unsigned link, unsigned conn, uint32_t psn) { return ev(link, EV_ACK, conn, psn, (link << 4) | (psn & 15)); }

    // Commit of an operation in a bank (0..3) or the SRAM path (4).
    unsigned commit_in(unsigned bank, const BankOp& op, bool uncorrectable = false)
    {
        model.flush();
        edge += 2;
        Slot old_slot = model.slot(op.conn, op.psn);
        SlotResult result = bank == kBanks ? decide(old_slot, op, uncorrectable)
                                           : decide_in_bank(bank, old_slot, op, uncorrectable);
        CommitRecord rec;
        rec.edge = edge;
        rec.bank = bank;
        rec.op = op;
        rec.decision = result.decision;
        rec.old_data = uncorrectable ? 0 : pack_slot(old_slot);
        rec.new_data = pack_slot(result.write ? result.next : (uncorrectable ? Slot() : old_slot));
        rec.ecc = uncorrectable ? ECC_UNCORRECTABLE : ECC_CLEAN;
        model.on_commit(rec);
        model.flush();
        if (result.ack && bank < kBanks) {
            line_ack_seen[op.line] = true;
            line_ack_link[op.line] = op.link;
        }
        if (result.release) entries[result.release_ring][result.release_handle] = Taken();
        if (result.decision == DEC_REWIND_SKIP || result.decision == DEC_CHECK_LIVE) credits[op.link]--;
        if (result.request) made.push_back(Request{op.conn, op.psn, op.ring, op.handle, op.link});
        return result.decision;
    }

    // Candidate, rewind lane with its take, and the bank commit when the connection is cached.
    // Returns the decision, or 100 + OUT_PARKED.
    unsigned rewind(unsigned reason, unsigned ring, unsigned handle, unsigned link, unsigned new_ring,
                    uint32_t psn, bool commit_now = true)
    {
        const Taken& t = entries[ring][handle];
        edge += 2;
        CandidateRecord cand{edge, ring, handle, t.conn, t.slot, (ring << 4) | t.path,
                             reason == RW_PATH_SILENCE, reason};
        model.on_candidate(cand);
        return lane(cand, link, new_ring, psn, commit_now);
    }

    unsigned lane(const CandidateRecord& cand, unsigned link, unsigned new_ring, uint32_t psn, bool commit_now = true)
    {
        edge += 2;
        BankOp op;
        op.code = OPC_REWIND;
        op.psn = psn;
        op.path = cand.path;
        op.link = link;
        op.conn = cand.conn;
        op.old_ring = cand.ring;
        op.old_handle = cand.handle;
        op.whole = cand.whole;
        op.ring = new_ring;
        op.handle = take(new_ring, cand.conn, psn, cand.path, kLinks, true);
        return issue(op, commit_now);
    }

    unsigned backstop(unsigned conn, uint32_t psn, unsigned link, unsigned new_ring, bool commit_now = true,
                      uint64_t issue_edge = 0, bool lost = false)
    {
        edge += 2;
        BankOp op;
        op.code = OPC_CHECK;
        op.psn = psn;
        op.link = link;
        op.conn = conn;
        op.ring = new_ring;
        op.handle = take(new_ring, conn, psn, 0, kLinks, true);
        return issue(op, commit_now, issue_edge, lost);
    }

    // A CHECK of the lost-report queue in steering's rewind lane, carried by link.
    unsigned lost_check(unsigned conn, uint32_t psn, unsigned link, unsigned new_ring, bool commit_now = true)
    {
        return backstop(conn, psn, link, new_ring, commit_now, 0, true);
    }

    // Cached with nothing parked: a bank. Parked entries: behind them, and the credit comes back.
    // Otherwise the cache controller's rewind port applies it in the SRAM.
    unsigned issue(BankOp op, bool commit_now, uint64_t issue_edge = 0, bool lost = false)
    {
        credits[op.link]++;
        int line = line_of_conn[op.conn];
        unsigned target = parked_conn(op.conn) ? LANE_PARKED : line >= 0 ? LANE_BANK : LANE_DIRECT;
        op.line = target == LANE_BANK ? unsigned(line) : 0;
        model.on_rewind_lane(RewindLaneRecord{edge, op, target, 0, issue_edge, lost});
        if (target == LANE_PARKED) {
            credits[op.link]--;
            parked.push_back(op);
            return 100 + OUT_PARKED;
        }
        if (target == LANE_DIRECT) model.on_drain(DrainRecord{edge, op, direct_action, true});
        if (!commit_now) return 0;
        return commit_in(target == LANE_BANK ? psn_bank(op.psn) : kBanks, op);
    }

    // Request route, check and pins for the oldest request made.
    void request_out(bool kept = true, int chosen = -1)
    {
        Request r = made.front();
        made.erase(made.begin());
        edge += 2;
        RouteRecord route;
        route.edge = edge;
        route.preferred = r.link;
        route.chosen = chosen >= 0 ? unsigned(chosen) : r.link;
        for (unsigned i = 0; chosen < 0 && i < kLinks; i++)
            if (link_up & (1u << ((r.link + i) & 3))) {
                route.chosen = (r.link + i) & 3;
                break;
            }
        route.payload = encode_payload(PL_REQUEST, r.conn, r.psn);
        route.link_up = link_up;
        route.ring = r.ring;
        route.handle = r.handle;
        model.on_route(route);
        edge += 2;
        model.on_check(CheckRecord{edge, route.payload, r.ring, r.handle, route.chosen, kept});
        credits[r.link]--;
        model.flush();
        if (!kept) return;
        time += 50000;
        model.on_transmit(TransmitRecord{time, route.chosen, route.payload});
    }

    void requests_out()
    {
        while (!made.empty()) request_out();
    }

    // The drain engine takes the head of the miss buffer.
    unsigned drain(bool commit_now = true)
    {
        BankOp op = parked.front();
        parked.pop_front();
        edge += 2;
        int line = line_of_conn[op.conn];
        unsigned action = DRAIN_SRAM;
        uint32_t edge_now = line >= 0 ? line_edge[line] : model.connection_edge(op.conn);
        if (op.code <= OPC_ACK) {
            uint32_t distance = (op.psn - edge_now) & kPsnMask;
            if (distance >= (1u << 23)) action = DRAIN_BEHIND;
            else if (distance >= kWindow) action = DRAIN_PROTOCOL;
        }
        if (action == DRAIN_SRAM && line >= 0) action = DRAIN_REPLAY;
        model.on_drain(DrainRecord{edge, op, action});
        if (action == DRAIN_BEHIND || action == DRAIN_PROTOCOL) {
            if (op.code != OPC_ACK) entries[op.ring][op.handle] = Taken();
            return 200 + action;
        }
        op.replay = true;
        if (action == DRAIN_REPLAY) op.line = unsigned(line);
        if (!commit_now) return 0;
        return commit_in(action == DRAIN_SRAM ? kBanks : psn_bank(op.psn), op);
    }

    // Take line out of the map, so that its connection parks.
    void remove_line(unsigned line)
    {
        edge += 2;
        model.on_map(MapRecord{edge, false, line, line_conn[line], 0});
        line_of_conn[line_conn[line]] = -1;
    }

    // Evict line (its connection out) and fill it with conn, one FILL per slot.
    void evict_fill(unsigned line, unsigned conn, const std::vector<unsigned>& bad_slots = {},
                    unsigned ticks_before_fill = 0, bool removed = false)
    {
        unsigned old_conn = line_conn[line];
        if (!removed) remove_line(line);
        if (ticks_before_fill) tick(ticks_before_fill);
        uint32_t edge_d = model.connection_edge(conn);
        for (unsigned slot = 0; slot < kWindow; slot++) {
            edge += 1;
            BankOp op;
            op.code = OPC_FILL;
            op.line = line;
            op.conn = conn;
            op.psn = window_psn(edge_d, slot);
            bool bad = std::find(bad_slots.begin(), bad_slots.end(), slot) != bad_slots.end();
            op.whole = bad;
            op.set_fill_data(bad ? 0 : pack_slot(model.slot(conn, op.psn)));
            Slot old_word = model.slot(old_conn, window_psn(model.connection_edge(old_conn), slot));
            SlotResult result = decide(old_word, op);
            CommitRecord rec;
            rec.edge = edge;
            rec.bank = psn_bank(op.psn);
            rec.op = op;
            rec.decision = result.decision;
            rec.old_data = pack_slot(old_word);
            rec.new_data = pack_slot(result.next);
            model.on_commit(rec);
        }
        edge += 2;
        model.on_map(MapRecord{edge, true, line, conn, edge_d});
        line_conn[line] = conn;
        line_of_conn[conn] = int(line);
        line_edge[line] = edge_d;
        line_ack_seen[line] = false;
    }
};
