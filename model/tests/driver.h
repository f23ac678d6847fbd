#pragma once

#include <string>

#include "tracker_model.h"

using namespace tracker;

// Plays a well-behaved RTL against the model: each call produces the records a correct
// design would report, with values worked out here rather than read back from the model.
struct Driver {
    TrackerModel& model;
    uint64_t edge = 100;
    uint64_t time = 0;
    int line_of_conn[kConnections];
    bool line_used[kLines] = {};
    unsigned line_conn[kLines] = {};
    uint32_t line_edge[kLines] = {};
    bool line_ack_seen[kLines] = {};
    unsigned line_ack_link[kLines] = {};
    unsigned head[kLinks] = {};
    unsigned link_up = 0xF;

    explicit Driver(TrackerModel& m) : model(m)
    {
        for (int& line : line_of_conn) line = -1;
    }

    static uint64_t event_word(unsigned type, unsigned conn, uint32_t psn, unsigned path)
    {
        Event ev;
        ev.type = type;
        ev.conn = conn;
        ev.psn = psn;
        ev.path = path;
        return encode_event(ev);
    }

    // Steering only; returns the outcome and leaves the bank operation in *op.
    unsigned steer(unsigned link, unsigned type, unsigned conn, uint32_t psn, unsigned path, BankOp* op)
    {
        uint64_t word = event_word(type, conn, psn, path);
        time += 32000;
        model.on_event_sent(time, link, word);
        edge += 2;

        SteerRecord rec;
        rec.edge = edge;
        rec.link = link;
        rec.event = word;
        int line = line_of_conn[conn];
        if (line < 0) {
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
        if (line < 0) {
            rec.outcome = OUT_PARKED;
            model.on_steer(rec);
            return OUT_PARKED;
        }
        rec.line = unsigned(line);
        rec.edge_used = line_edge[line];
        uint32_t distance = (psn - line_edge[line]) & kPsnMask;
        rec.outcome = distance < kWindow ? OUT_DISPATCHED : distance >= (1u << 23) ? OUT_BEHIND : OUT_PROTOCOL;
        model.on_steer(rec);
        if (rec.outcome == OUT_DISPATCHED && op) {
            op->code = type == EV_SEND ? OPC_SEND : type == EV_RESEND ? OPC_RESEND : OPC_ACK;
            op->line = unsigned(line);
            op->psn = psn;
            op->path = path;
            op->link = link;
            op->conn = conn;
            op->handle = 0;
            op->ring = 0;
            if (type != EV_ACK) {
                op->ring = link;
                op->handle = head[link];
                head[link] = (head[link] + 1) % kHandles;
            }
        }
        return rec.outcome;
    }

    unsigned commit(const BankOp& op, uint64_t at = 0, bool flush_first = true)
    {
        if (flush_first) model.flush();
        edge = at ? at : edge + 2;
        Slot old_slot = model.slot(op.conn, op.psn);
        SlotResult result = decide(old_slot, op);
        CommitRecord rec;
        rec.edge = edge;
        rec.bank = op.psn & 3;
        rec.op = op;
        rec.decision = result.decision;
        rec.old_data = pack_slot(old_slot);
        rec.new_data = pack_slot(result.write ? result.next : old_slot);
        model.on_commit(rec);
        if (result.ack) {
            line_ack_seen[op.line] = true;
            line_ack_link[op.line] = op.link;
        }
        return result.decision;
    }

    unsigned event(unsigned link, unsigned type, unsigned conn, uint32_t psn, unsigned path)
    {
        BankOp op;
        unsigned outcome = steer(link, type, conn, psn, path, &op);
        if (outcome != OUT_DISPATCHED) return 100 + outcome;
        return commit(op);
    }

    unsigned send(unsigned link, unsigned conn, uint32_t psn) { return event(link, EV_SEND, conn, psn, (link << 4) | (psn & 15)); }
    unsigned ack(unsigned link, unsigned conn, uint32_t psn) { return event(link, EV_ACK, conn, psn, (link << 4) | (psn & 15)); }

    // One read, the sweep, its route and the frame at the pins.
    uint32_t sweep(unsigned conn, uint32_t new_edge) { return sweep_line(line_of_conn[conn], conn, new_edge); }

    uint32_t sweep_line(int line, unsigned conn, uint32_t new_edge)
    {
        edge += 1;
        model.on_scan_read(ScanReadRecord{edge, unsigned(line)});
        edge += 3;
        SweepRecord rec;
        rec.edge = edge;
        rec.line = unsigned(line);
        rec.old_edge = line_edge[line];
        rec.new_edge = new_edge;
        rec.link = line_ack_link[line];
        model.on_sweep(rec);
        if (new_edge != line_edge[line]) {
            line_edge[line] = new_edge;
            route_and_send(PL_UPDATE, conn, new_edge, rec.link);
        }
        return new_edge;
    }

    unsigned route_and_send(unsigned type, unsigned conn, uint32_t psn, unsigned preferred)
    {
        unsigned chosen = preferred;
        for (unsigned i = 0; i < kLinks; i++)
            if (link_up & (1u << ((preferred + i) & 3))) {
                chosen = (preferred + i) & 3;
                break;
            }
        edge += 2;
        RouteRecord route;
        route.edge = edge;
        route.preferred = preferred;
        route.chosen = chosen;
        route.payload = encode_payload(type, conn, psn);
        route.link_up = link_up;
        model.on_route(route);
        time += 50000;
        model.on_transmit(TransmitRecord{time, chosen, route.payload});
        return chosen;
    }

    bool has_error(const std::string& text) const
    {
        for (const std::string& e : model.errors())
            if (e.find(text) != std::string::npos) return true;
        return false;
    }
};
