#include "tracker_model.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <deque>
#include <unordered_set>

namespace tracker {

namespace {

constexpr uint64_t kNoTime = ~uint64_t(0);
constexpr size_t kErrorsKept = 10000;
constexpr unsigned kMissHighWater = 256;

struct SentEntry {
    uint64_t seq;
    uint64_t time;
    uint64_t event;
    uint8_t state;   // 0 waiting, 1 taken, 2 lost
};

struct LinkSent {
    std::deque<SentEntry> entries;
    uint64_t next_seq = 0;
    uint64_t last_taken_seq = 0;
    bool any_taken = false;
};

struct Dispatch {
    uint64_t steer_edge;
    BankOp op;
    uint64_t pin_time;
};

struct Published {
    uint32_t value;
    uint64_t edge;
};

struct LineState {
    bool valid = false;
    bool reserved = false;    // evicted for a waiting connection
    unsigned conn = 0;
    std::vector<Published> published;
    size_t used_index[4] = {0, 0, 0, 0};   // per link: each lane's edge copy only moves forward
    uint64_t last_use = 0;
    unsigned reads = 0;
    uint32_t snapshot_first = 0;
    bool snapshot_link_valid = false;
    unsigned snapshot_link = 0;
    bool ack_seen = false;
    unsigned ack_link = 0;
};

struct ConnState {
    bool known = false;
    uint32_t edge = 0;
    int line = -1;
    std::vector<uint32_t> slots;
    std::vector<uint64_t> ack_time;
    uint64_t bitmap[kWindow / 64] = {};
    std::unordered_set<uint32_t> acked_psns;
    bool has_highest = false;
    uint32_t highest_sent = 0;
    bool any_update = false;
    uint64_t last_update_edge = 0;
    bool trail_init = false;
    bool trail_live = false;
    uint32_t trail_psn = 0;
    uint64_t trail_since = 0;
    unsigned parked = 0;
};

struct ParkedEvent {
    unsigned link;
    uint64_t event;
    unsigned conn;
    uint64_t park_edge;
    uint64_t pin_time;
    bool xoff_reported;
    bool fill_reported;
};

struct ExpectedUpdate {
    unsigned conn;
    uint32_t psn;
    unsigned link;
    uint64_t ack_time;
    bool refresh;
};

struct StreamEntry {
    uint64_t payload;
    uint64_t ack_time;
};

struct PendingRequest {
    uint64_t payload;
    unsigned conn;
    uint32_t psn;
    unsigned ring;
    unsigned handle;
};

struct WaitingRewind {
    unsigned conn;
    uint32_t psn;
    unsigned request_link;
};

struct Ring {
    std::vector<uint8_t> live = std::vector<uint8_t>(kHandles, 0);
    std::vector<uint16_t> conn = std::vector<uint16_t>(kHandles, 0);
    std::vector<uint32_t> psn = std::vector<uint32_t>(kHandles, 0);
    std::vector<uint64_t> seq = std::vector<uint64_t>(kHandles, 0);
    std::vector<uint64_t> take_tick = std::vector<uint64_t>(kHandles, 0);
    uint64_t taken = 0;
    uint64_t tail_seq = 0;
    unsigned live_count = 0;
    bool walk_open = false;      // lost-link walk owed up to walk_end
    uint64_t walk_end = 0;
    uint64_t overdue_reported = ~uint64_t(0);
};

}  // namespace

// STATE

struct TrackerModel::Impl {
    ModelConfig config;
    ModelStats stats;
    std::vector<std::string> errors;
    uint64_t error_total = 0;

    LinkSent sent[kLinks];
    std::deque<Dispatch> bank_queue[kBanks];
    LineState lines[kLines];
    std::vector<ConnState> conns = std::vector<ConnState>(kConnections);
    std::deque<ParkedEvent> miss;
    std::deque<ExpectedUpdate> updates;
    std::vector<std::deque<StreamEntry>> streams = std::vector<std::deque<StreamEntry>>(kConnections * kLinks);
    std::deque<PendingRequest> requests;
    std::deque<WaitingRewind> waiting;
    Ring rings[kLinks];
    unsigned link_up = 0xF;
    bool xoff_held = false;
    bool parked_xoff = false;
    uint64_t ticks = 0;
    uint64_t path_last_ack[64] = {};
    uint64_t now = 0;

    bool batch_open = false;
    uint64_t batch_edge = 0;
    std::vector<AllocRecord> batch_allocs;
    bool alloc_records = false;          // set by the first allocation record
    std::vector<SteerRecord> batch_steers;
    std::vector<CommitRecord> batch_commits;
    std::vector<ScanReadRecord> batch_reads;
    std::vector<SweepRecord> batch_sweeps;
    std::vector<RouteRecord> batch_routes;

    explicit Impl(const ModelConfig& c) : config(c) {}

    // ERRORS
    void error(uint64_t edge, int conn, const char* format, ...) __attribute__((format(printf, 4, 5)))
    {
        error_total++;
        if (errors.size() >= kErrorsKept) return;
        char text[512];
        int used = conn >= 0 ? snprintf(text, sizeof text, "edge %" PRIu64 " conn %d: ", edge, conn)
                             : snprintf(text, sizeof text, "edge %" PRIu64 ": ", edge);
        va_list args;
        va_start(args, format);
        vsnprintf(text + used, sizeof text - used, format, args);
        va_end(args);
        errors.emplace_back(text);
    }

    // SLOTS
    ConnState& conn_state(unsigned conn) { return conns[conn & 0x3FF]; }

    Slot read_slot(unsigned conn, uint32_t psn) const
    {
        const ConnState& c = conns[conn & 0x3FF];
        return c.slots.empty() ? Slot() : unpack_slot(c.slots[psn_slot(psn)]);
    }

    void write_slot(unsigned conn, uint32_t psn, const Slot& slot)
    {
        ConnState& c = conn_state(conn);
        if (c.slots.empty()) c.slots.assign(kWindow, 0);
        unsigned index = psn_slot(psn);
        c.slots[index] = pack_slot(slot);
        uint64_t mask = uint64_t(1) << (index & 63);
        if (slot_bitmap_bit(slot))
            c.bitmap[index >> 6] |= mask;
        else
            c.bitmap[index >> 6] &= ~mask;
    }

    // First slot index in [from, to) whose bitmap bit equals want, or -1.
    int find_bit(const ConnState& c, unsigned from, unsigned to, unsigned want) const
    {
        unsigned index = from;
        while (index < to) {
            unsigned word = index >> 6;
            uint64_t bits = want ? c.bitmap[word] : ~c.bitmap[word];
            bits &= ~uint64_t(0) << (index & 63);
            unsigned word_end = (word + 1) * 64;
            if (word_end > to) bits &= ~uint64_t(0) >> (word_end - to);
            if (bits) return int(word * 64 + __builtin_ctzll(bits));
            index = word_end;
        }
        return -1;
    }

    // An unacked position of window PSN p has bitmap bit equal to p[11].
    uint32_t first_unacked(unsigned conn) const
    {
        const ConnState& c = conns[conn & 0x3FF];
        unsigned offset = psn_slot(c.edge);
        unsigned parity = (c.edge >> 11) & 1;
        int index = find_bit(c, offset, kWindow, parity);
        if (index >= 0) return psn_add(c.edge, unsigned(index) - offset);
        index = find_bit(c, 0, offset, parity ^ 1);
        if (index >= 0) return psn_add(c.edge, kWindow - offset + unsigned(index));
        return psn_add(c.edge, kWindow);
    }

    // RINGS
    bool seq_live(const Ring& r, uint64_t s) const
    {
        unsigned pos = unsigned(s % kHandles);
        return r.live[pos] && r.seq[pos] == s;
    }

    void normalize(Ring& r)
    {
        while (r.tail_seq < r.taken && !seq_live(r, r.tail_seq)) r.tail_seq++;
    }

    unsigned room(Ring& r)
    {
        normalize(r);
        return unsigned(kHandles - (r.taken - r.tail_seq));
    }

    unsigned take(Ring& r)
    {
        unsigned pos = unsigned(r.taken % kHandles);
        r.seq[pos] = r.taken;
        r.taken++;
        return pos;
    }

    void make_live(uint64_t edge, unsigned ring, unsigned handle, unsigned conn, uint32_t psn)
    {
        Ring& r = rings[ring & 3];
        if (handle >= kHandles) {
            error(edge, int(conn), "handle %u of ring %u is out of range", handle, ring);
            return;
        }
        // Without the timeout units steering's counter wraps over pinned handles, which that
        // build allows, so the reuse is only counted.
        if (r.live[handle] && config.timeout_units)
            error(edge, int(conn), "ring %u handle %u taken while still live for conn %u PSN %u", ring, handle,
                  r.conn[handle], r.psn[handle]);
        else if (r.live[handle])
            stats.handle_reuses++;
        else
            r.live_count++;
        r.live[handle] = 1;
        r.conn[handle] = static_cast<uint16_t>(conn);
        r.psn[handle] = psn;
        r.take_tick[handle] = ticks;
        if (r.seq[handle] < r.tail_seq) r.tail_seq = r.seq[handle];
    }

    bool handle_owned(unsigned ring, unsigned handle, unsigned conn, uint32_t psn) const
    {
        const Ring& r = rings[ring & 3];
        return handle < kHandles && r.live[handle] && r.conn[handle] == conn && r.psn[handle] == psn;
    }

    bool remove_waiting(unsigned conn, uint32_t psn)
    {
        for (auto it = waiting.begin(); it != waiting.end(); ++it) {
            if (it->conn == conn && it->psn == psn) {
                waiting.erase(it);
                return true;
            }
        }
        return false;
    }

    void release(uint64_t edge, unsigned ring, unsigned handle, unsigned conn, uint32_t psn)
    {
        if (remove_waiting(conn, psn)) return;
        if (!handle_owned(ring, handle, conn, psn)) {
            if (config.timeout_units)
                error(edge, int(conn), "PSN %u releases ring %u handle %u, which it does not hold", psn, ring,
                      handle);
            return;
        }
        Ring& r = rings[ring & 3];
        r.live[handle] = 0;
        r.live_count--;
    }

    bool slot_has_live_handle(unsigned conn, uint32_t psn) const
    {
        Slot s = read_slot(conn, psn);
        bool live_state = s.state == ST_OUTSTANDING || s.state == ST_REWOUND;
        return live_state && s.epoch == psn_epoch(psn) && handle_owned(s.ring, s.handle, conn, psn);
    }

    int first_up(unsigned preferred, unsigned mask) const
    {
        for (unsigned i = 0; i < kLinks; i++) {
            unsigned k = (preferred + i) & 3;
            if (mask & (1u << k)) return int(k);
        }
        return -1;
    }

    // TRAILING SLOT
    void refresh_trail(unsigned conn)
    {
        ConnState& c = conn_state(conn);
        bool live = slot_has_live_handle(conn, c.edge);
        if (!c.trail_init || c.trail_psn != c.edge) {
            c.trail_init = true;
            c.trail_psn = c.edge;
            c.trail_live = live;
            c.trail_since = ticks;
        } else if (live != c.trail_live) {
            c.trail_live = live;
            if (!live) c.trail_since = ticks;
        }
    }

    // REWINDS
    void queue_request(unsigned conn, uint32_t psn, unsigned ring, unsigned handle, RewindResult* result)
    {
        uint64_t payload = encode_payload(PL_REQUEST, conn, psn);
        requests.push_back(PendingRequest{payload, conn, psn, ring, handle});
        stats.requests++;
        if (result) {
            result->new_ring = ring;
            result->new_handle = handle;
            result->request = payload;
        }
    }

    // The rewind has released its old handle; it now takes one from the request link's ring,
    // else from the next ring with room, else it waits.
    bool take_for_rewind(uint64_t edge, unsigned conn, uint32_t psn, unsigned request_link, RewindResult* result)
    {
        for (unsigned i = 0; i < kLinks; i++) {
            unsigned ring = (request_link + i) & 3;
            if (room(rings[ring]) == 0) continue;
            unsigned handle = take(rings[ring]);
            make_live(edge, ring, handle, conn, psn);
            Slot s = read_slot(conn, psn);
            s.state = ST_REWOUND;
            s.handle = handle;
            s.ring = ring;
            s.epoch = psn_epoch(psn);
            write_slot(conn, psn, s);
            queue_request(conn, psn, ring, handle, result);
            return true;
        }
        return false;
    }

    void service_waiting(uint64_t edge)
    {
        while (!waiting.empty()) {
            WaitingRewind w = waiting.front();
            waiting.pop_front();
            if (!take_for_rewind(edge, w.conn, w.psn, w.request_link, nullptr)) {
                waiting.push_front(w);
                return;
            }
            refresh_trail(w.conn);
        }
    }

    RewindResult rewind_handle(uint64_t edge, unsigned ring, unsigned handle, bool path_check, unsigned path)
    {
        RewindResult result;
        result.legal = true;
        Ring& r = rings[ring];
        unsigned conn = r.conn[handle];
        uint32_t psn = r.psn[handle];
        result.conn = conn;
        result.psn = psn;
        Slot s = read_slot(conn, psn);
        if (path_check && s.path != path) return result;

        release(edge, ring, handle, conn, psn);
        result.acted = true;
        stats.rewinds++;

        int up = first_up(path_plane(s.path), link_up);
        unsigned request_link = up >= 0 ? unsigned(up) : path_plane(s.path);
        result.request_link = request_link;
        s.state = ST_REWOUND;
        write_slot(conn, psn, s);
        if (up < 0 || !take_for_rewind(edge, conn, psn, request_link, &result)) {
            result.waiting = true;
            waiting.push_back(WaitingRewind{conn, psn, request_link});
        }
        refresh_trail(conn);
        return result;
    }

    // STEERING
    void match_sent(const SteerRecord& rec, uint64_t* pin_time)
    {
        *pin_time = kNoTime;
        if (!config.track_sent) return;
        LinkSent& ls = sent[rec.link & 3];
        for (auto& entry : ls.entries) {
            if (entry.state != 0 || entry.event != rec.event) continue;
            entry.state = 1;
            if (ls.any_taken && entry.seq < ls.last_taken_seq)
                error(rec.edge, int(decode_event(rec.event).conn),
                      "link %u event %016" PRIx64 " taken after a later event of the link", rec.link, rec.event);
            ls.last_taken_seq = std::max(ls.last_taken_seq, entry.seq);
            ls.any_taken = true;
            *pin_time = entry.time;
            while (!ls.entries.empty() && ls.entries.front().state != 0) ls.entries.pop_front();
            return;
        }
        error(rec.edge, int(decode_event(rec.event).conn),
              "link %u steering took event %016" PRIx64 " that was never sent or was declared lost", rec.link,
              rec.event);
    }

    bool check_edge_used(const SteerRecord& rec, LineState& line)
    {
        size_t& used_index = line.used_index[rec.link & 3];
        for (size_t i = used_index; i < line.published.size(); i++) {
            if (line.published[i].edge > rec.edge) break;
            if (line.published[i].value == rec.edge_used) {
                used_index = i;
                return true;
            }
        }
        error(rec.edge, int(line.conn), "link %u used edge %u, not published for line %u after edge %u",
              rec.link, rec.edge_used, unsigned(&line - lines),
              line.published.empty() ? 0u : line.published[used_index].value);
        return false;
    }

    void dispatch(const SteerRecord& rec, const Event& ev, unsigned line_index, uint64_t pin_time)
    {
        BankOp op;
        op.code = ev.type == EV_SEND ? OPC_SEND : ev.type == EV_RESEND ? OPC_RESEND : OPC_ACK;
        op.line = line_index;
        op.psn = ev.psn;
        op.path = ev.path;
        op.link = rec.link & 3;
        op.conn = ev.conn;
        if (op.code != OPC_ACK) {
            Ring& r = rings[op.link];
            if (config.timeout_units && room(r) == 0) {
                normalize(r);
                unsigned tail = unsigned(r.tail_seq % kHandles);
                release_for_send(rec.edge, op.link, tail);
                op.handle = take(r);
                finish_early_rewind(rec.edge);
            } else {
                op.handle = take(r);
            }
            op.ring = op.link;
        }
        bank_queue[psn_bank(ev.psn)].push_back(Dispatch{rec.edge, op, pin_time});
        lines[line_index].last_use = rec.edge;
        stats.dispatched++;
    }

    // Early rewind in two halves: the release makes room for the send, which takes the freed
    // handle before the rewind looks for one, so the rewind can wait but never forces another.
    WaitingRewind early_pending{};
    bool early_active = false;

    void release_for_send(uint64_t edge, unsigned ring, unsigned handle)
    {
        Ring& r = rings[ring];
        unsigned conn = r.conn[handle];
        uint32_t psn = r.psn[handle];
        Slot s = read_slot(conn, psn);
        release(edge, ring, handle, conn, psn);
        s.state = ST_REWOUND;
        write_slot(conn, psn, s);
        stats.rewinds++;
        stats.early_rewinds++;
        int up = first_up(path_plane(s.path), link_up);
        early_pending = WaitingRewind{conn, psn, up >= 0 ? unsigned(up) : path_plane(s.path)};
        early_active = true;
    }

    void finish_early_rewind(uint64_t edge)
    {
        if (!early_active) return;
        early_active = false;
        if (!take_for_rewind(edge, early_pending.conn, early_pending.psn, early_pending.request_link, nullptr))
            waiting.push_back(early_pending);
        refresh_trail(early_pending.conn);
    }

    void park(const SteerRecord& rec, const Event& ev, uint64_t pin_time)
    {
        miss.push_back(ParkedEvent{rec.link & 3, rec.event, ev.conn, rec.edge, pin_time, false, false});
        conn_state(ev.conn).parked++;
        stats.parked++;
        if (miss.size() > kMissEntries)
            error(rec.edge, int(ev.conn), "miss buffer holds %zu events, more than %u", miss.size(), kMissEntries);
    }

    void allocate(uint64_t edge, unsigned line_index, unsigned conn)
    {
        LineState& line = lines[line_index];
        ConnState& c = conn_state(conn);
        line = LineState();
        line.valid = true;
        line.conn = conn;
        line.published.push_back(Published{c.edge, edge});
        line.last_use = edge;
        c.known = true;
        c.line = int(line_index);
        if (!c.any_update) c.last_update_edge = edge;
        refresh_trail(conn);
    }

    // Steering allocates at its resolve stage and reports the event later from a lane queue, so
    // allocations of different lanes reach the steering records out of order. With allocation
    // records the lowest-free-line rule is checked in allocation order instead.
    void process_alloc(const AllocRecord& rec)
    {
        ConnState& c = conn_state(rec.conn);
        if (c.line >= 0) {
            error(rec.edge, int(rec.conn), "line %u allocated to a connection that holds line %d", rec.line, c.line);
            return;
        }
        unsigned expected = kLines;
        for (unsigned i = 0; i < kLines; i++)
            if (!lines[i].valid && !lines[i].reserved) {
                expected = i;
                break;
            }
        if (rec.line != expected) {
            error(rec.edge, int(rec.conn), "allocated line %u, expected line %u", rec.line, expected);
            if (expected == kLines) return;
        }
        allocate(rec.edge, rec.line < kLines && !lines[rec.line].valid ? rec.line : expected, rec.conn);
    }

    void process_steer(const SteerRecord& rec, const std::vector<unsigned>& allowed_lines)
    {
        Event ev = decode_event(rec.event);
        uint64_t pin_time = kNoTime;
        if (!rec.replay) match_sent(rec, &pin_time);
        stats.steered++;
        ConnState& c = conn_state(ev.conn);

        if (ev.type == EV_IDLE) {
            error(rec.edge, int(ev.conn), "link %u idle event reached steering", rec.link);
            return;
        }
        if (ev.type == EV_ACK) path_last_ack[ev.path & 63] = ticks;

        // replay of a parked event
        if (rec.replay) {
            auto it = std::find_if(miss.begin(), miss.end(),
                                   [&](const ParkedEvent& p) { return p.conn == ev.conn; });
            if (it == miss.end() || it->event != rec.event || it->link != (rec.link & 3)) {
                error(rec.edge, int(ev.conn), "link %u replayed %016" PRIx64 " out of parked order", rec.link,
                      rec.event);
            } else {
                pin_time = it->pin_time;
                miss.erase(it);
                c.parked--;
            }
            if (c.line < 0) {
                error(rec.edge, int(ev.conn), "replay before the connection was filled");
                return;
            }
        } else if (c.parked > 0 && rec.outcome != OUT_PARKED) {
            error(rec.edge, int(ev.conn), "link %u event %s ahead of the connection's parked events", rec.link,
                  outcome_name(rec.outcome));
        }

        // hit
        if (c.line >= 0 && (rec.replay || c.parked == 0)) {
            LineState& line = lines[c.line];
            if (rec.outcome == OUT_DISPATCHED && rec.line != unsigned(c.line))
                error(rec.edge, int(ev.conn), "link %u reported line %u, connection holds line %d", rec.link,
                      rec.line, c.line);
            check_edge_used(rec, line);
            unsigned expected = classify_window(rec.edge_used, ev.psn);
            if (rec.outcome != expected)
                error(rec.edge, int(ev.conn), "link %u PSN %u against edge %u: %s, expected %s", rec.link, ev.psn,
                      rec.edge_used, outcome_name(rec.outcome), outcome_name(expected));
            follow_outcome(rec, ev, unsigned(c.line), pin_time);
            return;
        }

        // miss
        if (alloc_records && c.parked == 0 && !allowed_lines.empty()) {
            error(rec.edge, int(ev.conn), "link %u %s with line %u free and no allocation", rec.link,
                  outcome_name(rec.outcome), allowed_lines.front());
            if (rec.outcome == OUT_PARKED) park(rec, ev, pin_time);
            return;
        }
        if (c.parked > 0 || allowed_lines.empty()) {
            if (rec.outcome != OUT_PARKED)
                error(rec.edge, int(ev.conn), "link %u miss with no free line was %s, expected parked", rec.link,
                      outcome_name(rec.outcome));
            park(rec, ev, pin_time);
            return;
        }
        if (rec.outcome == OUT_PARKED) {
            error(rec.edge, int(ev.conn), "link %u miss parked although line %u was free", rec.link,
                  allowed_lines.front());
            park(rec, ev, pin_time);
            return;
        }
        unsigned line_index = rec.line;
        bool allowed = std::find(allowed_lines.begin(), allowed_lines.end(), line_index) != allowed_lines.end();
        if (line_index >= kLines || lines[line_index].valid || lines[line_index].reserved || !allowed) {
            error(rec.edge, int(ev.conn), "link %u allocated line %u, expected line %u", rec.link, rec.line,
                  allowed_lines.front());
            line_index = allowed_lines.front();
        }
        allocate(rec.edge, line_index, ev.conn);
        if (rec.edge_used != c.edge)
            error(rec.edge, int(ev.conn), "link %u new line used edge %u, expected %u", rec.link, rec.edge_used,
                  c.edge);
        unsigned expected = classify_window(c.edge, ev.psn);
        if (rec.outcome != expected)
            error(rec.edge, int(ev.conn), "link %u PSN %u against edge %u: %s, expected %s", rec.link, ev.psn,
                  c.edge, outcome_name(rec.outcome), outcome_name(expected));
        follow_outcome(rec, ev, line_index, pin_time);
    }

    void follow_outcome(const SteerRecord& rec, const Event& ev, unsigned line_index, uint64_t pin_time)
    {
        switch (rec.outcome) {
        case OUT_DISPATCHED: dispatch(rec, ev, line_index, pin_time); break;
        case OUT_BEHIND: stats.behind++; break;
        case OUT_PROTOCOL: stats.protocol++; break;
        default: park(rec, ev, pin_time); break;
        }
    }

    void process_steers(std::vector<SteerRecord>& steers)
    {
        std::stable_sort(steers.begin(), steers.end(),
                         [](const SteerRecord& a, const SteerRecord& b) { return a.link < b.link; });

        // Misses of one edge may take the lowest free lines in any order.
        std::vector<unsigned> new_conns;
        for (const SteerRecord& rec : steers) {
            unsigned conn = decode_event(rec.event).conn;
            const ConnState& c = conns[conn];
            if (!rec.replay && c.line < 0 && c.parked == 0 &&
                std::find(new_conns.begin(), new_conns.end(), conn) == new_conns.end())
                new_conns.push_back(conn);
        }
        std::vector<unsigned> free_lines;
        for (unsigned i = 0; i < kLines && free_lines.size() < new_conns.size(); i++)
            if (!lines[i].valid && !lines[i].reserved) free_lines.push_back(i);

        for (const SteerRecord& rec : steers) {
            std::vector<unsigned> allowed;
            for (unsigned line : free_lines)
                if (!lines[line].valid) allowed.push_back(line);
            process_steer(rec, allowed);
        }
    }

    // BANK COMMITS
    void process_commit(const CommitRecord& rec)
    {
        const BankOp& op = rec.op;
        stats.commits++;
        if (op.code > OPC_ACK) {
            error(rec.edge, int(op.conn), "bank %u committed operation %u, which is not built", rec.bank, op.code);
            return;
        }
        if (rec.bank != psn_bank(op.psn))
            error(rec.edge, int(op.conn), "PSN %u committed in bank %u", op.psn, rec.bank);
        if (op.line >= kLines || !lines[op.line].valid || lines[op.line].conn != op.conn)
            error(rec.edge, int(op.conn), "bank %u commit on line %u, which does not hold the connection", rec.bank,
                  op.line);

        uint64_t pin_time = kNoTime;
        std::deque<Dispatch>& queue = bank_queue[rec.bank & 3];
        size_t found = queue.size();
        for (size_t i = 0; i < queue.size(); i++) {
            const BankOp& d = queue[i].op;
            if (d.conn == op.conn && d.psn == op.psn && d.code == op.code && d.path == op.path &&
                d.link == op.link && d.line == op.line) {
                found = i;
                break;
            }
        }
        if (found == queue.size()) {
            error(rec.edge, int(op.conn), "bank %u committed %s PSN %u from link %u that steering never dispatched",
                  rec.bank, op.code == OPC_ACK ? "ACK" : "send", op.psn, op.link);
        } else {
            const Dispatch& d = queue[found];
            for (size_t j = 0; j < found; j++) {
                const Dispatch& earlier = queue[j];
                if (earlier.op.link == op.link)
                    error(rec.edge, int(op.conn), "bank %u committed link %u PSN %u ahead of PSN %u", rec.bank,
                          op.link, op.psn, earlier.op.psn);
                else if (earlier.op.conn == op.conn && psn_slot(earlier.op.psn) == psn_slot(op.psn) &&
                         earlier.steer_edge < d.steer_edge)
                    error(rec.edge, int(op.conn), "slot of PSN %u committed out of dispatch order", op.psn);
            }
            if (op.code != OPC_ACK && (op.ring != d.op.ring || op.handle != d.op.handle))
                error(rec.edge, int(op.conn), "PSN %u stamped ring %u handle %u, expected ring %u handle %u", op.psn,
                      op.ring, op.handle, d.op.ring, d.op.handle);
            pin_time = d.pin_time;
            queue.erase(queue.begin() + long(found));
        }

        // decision
        Slot old_slot = read_slot(op.conn, op.psn);
        if (rec.ecc == ECC_UNCORRECTABLE) {
            stats.ecc_uncorrectable++;
            old_slot = Slot();
        } else {
            if (rec.ecc == ECC_CORRECTED) stats.ecc_corrected++;
            if (rec.old_data != pack_slot(old_slot))
                error(rec.edge, int(op.conn), "PSN %u old slot %07x, model %07x", op.psn, rec.old_data,
                      pack_slot(old_slot));
        }
        SlotResult result = decide(old_slot, op);
        stats.decisions[result.decision]++;
        if (result.anomaly) stats.anomalies++;
        if (rec.decision != result.decision)
            error(rec.edge, int(op.conn), "PSN %u decision %s, model %s", op.psn, decision_name(rec.decision),
                  decision_name(result.decision));
        uint32_t expected_new = pack_slot(result.write ? result.next : old_slot);
        if ((result.write || rec.ecc != ECC_UNCORRECTABLE) && rec.new_data != expected_new)
            error(rec.edge, int(op.conn), "PSN %u new slot %07x, model %07x", op.psn, rec.new_data, expected_new);

        // apply
        ConnState& c = conn_state(op.conn);
        if (result.release) release(rec.edge, result.release_ring, result.release_handle, op.conn, op.psn);
        if (result.write) write_slot(op.conn, op.psn, result.next);
        if (result.decision == DEC_NEW || result.decision == DEC_RESENT)
            make_live(rec.edge, op.ring, op.handle, op.conn, op.psn);
        if (result.ack && op.line < kLines) {
            LineState& line = lines[op.line];
            line.ack_seen = true;
            line.ack_link = op.link;
            if (c.ack_time.empty()) c.ack_time.assign(kWindow, kNoTime);
            c.ack_time[psn_slot(op.psn)] = pin_time;
        }
        if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < kWindow) c.acked_psns.insert(op.psn);
        if (op.code != OPC_ACK) {
            uint32_t ahead = psn_distance(c.highest_sent, op.psn);
            if (!c.has_highest || (ahead != 0 && ahead < (1u << 23))) c.highest_sent = op.psn;
            c.has_highest = true;
        }
        if (psn_slot(op.psn) == psn_slot(c.edge)) refresh_trail(op.conn);
        if (result.release && !waiting.empty()) service_waiting(rec.edge);
    }

    // SCAN
    void process_read(const ScanReadRecord& rec)
    {
        stats.scan_reads++;
        if (rec.line >= kLines || !lines[rec.line].valid) {
            error(rec.edge, -1, "scan read of line %u, which is not allocated", rec.line);
            return;
        }
        LineState& line = lines[rec.line];
        line.reads++;
        line.snapshot_first = first_unacked(line.conn);
        line.snapshot_link_valid = line.ack_seen;
        line.snapshot_link = line.ack_link;
    }

    void process_sweep(const SweepRecord& rec)
    {
        stats.sweeps++;
        if (rec.line >= kLines || !lines[rec.line].valid) {
            error(rec.edge, -1, "sweep of line %u, which is not allocated", rec.line);
            return;
        }
        LineState& line = lines[rec.line];
        ConnState& c = conn_state(line.conn);
        if (rec.old_edge != c.edge)
            error(rec.edge, int(line.conn), "sweep of line %u from edge %u, model edge %u", rec.line, rec.old_edge,
                  c.edge);
        if (line.reads == 0) {
            error(rec.edge, int(line.conn), "sweep of line %u without a scan read", rec.line);
            line.snapshot_first = first_unacked(line.conn);
            line.snapshot_link_valid = line.ack_seen;
            line.snapshot_link = line.ack_link;
        }
        line.reads = 0;

        uint32_t old_edge = c.edge;
        uint32_t new_edge = line.snapshot_first;
        if (rec.new_edge != new_edge)
            error(rec.edge, int(line.conn), "sweep of line %u from %u ended at %u, model %u", rec.line, old_edge,
                  rec.new_edge, new_edge);
        if (new_edge == old_edge) return;
        if (line.snapshot_link_valid && rec.link != line.snapshot_link)
            error(rec.edge, int(line.conn), "sweep of line %u update on link %u, model link %u", rec.line, rec.link,
                  line.snapshot_link);
        unsigned link = line.snapshot_link_valid ? line.snapshot_link : rec.link;

        // independent of the slot table: every PSN passed must have had an ACK committed
        uint64_t ack_time = kNoTime;
        for (uint32_t psn = old_edge; psn != new_edge; psn = psn_add(psn, 1)) {
            if (c.acked_psns.erase(psn) == 0)
                error(rec.edge, int(line.conn), "window passed PSN %u, which was never acknowledged", psn);
            if (!c.ack_time.empty()) {
                uint64_t t = c.ack_time[psn_slot(psn)];
                if (t != kNoTime && (ack_time == kNoTime || t > ack_time)) ack_time = t;
            }
        }

        c.edge = new_edge;
        line.published.push_back(Published{new_edge, rec.edge});
        updates.push_back(ExpectedUpdate{line.conn, new_edge, link, ack_time, false});
        stats.updates++;
        refresh_trail(line.conn);
    }

    // SCHEDULER AND PINS
    void process_route(const RouteRecord& rec)
    {
        stats.routes++;
        Payload p = decode_payload(rec.payload);
        int expected_link = first_up(rec.preferred & 3, rec.link_up);
        if (expected_link < 0)
            error(rec.edge, int(p.conn), "route with no link up");
        else if (rec.chosen != unsigned(expected_link))
            error(rec.edge, int(p.conn), "route preferred %u up %x chose %u, expected %d", rec.preferred,
                  rec.link_up, rec.chosen, expected_link);
        unsigned link = rec.chosen & 3;
        ConnState& c = conn_state(p.conn);

        if (p.type == PL_UPDATE) {
            auto it = updates.begin();
            if (it != updates.end() && !(it->conn == p.conn && it->psn == p.psn))
                it = std::find_if(updates.begin(), updates.end(), [&](const ExpectedUpdate& u) {
                    return u.refresh && u.conn == p.conn && u.psn == p.psn;
                });
            if (it == updates.end()) {
                error(rec.edge, int(p.conn), "route of update to PSN %u that the scan did not make", p.psn);
                return;
            }
            if (rec.preferred != it->link)
                error(rec.edge, int(p.conn), "update to PSN %u preferred link %u, model link %u", p.psn,
                      rec.preferred, it->link);
            streams[p.conn * kLinks + link].push_back(StreamEntry{rec.payload, it->ack_time});
            updates.erase(it);
            c.any_update = true;
            c.last_update_edge = rec.edge;
            return;
        }

        if (p.type == PL_REQUEST) {
            auto it = std::find_if(requests.begin(), requests.end(),
                                   [&](const PendingRequest& r) { return r.payload == rec.payload; });
            if (it == requests.end()) {
                error(rec.edge, int(p.conn), "route of request for PSN %u that no rewind made", p.psn);
                return;
            }
            if (!handle_owned(it->ring, it->handle, p.conn, p.psn))
                error(rec.edge, int(p.conn), "request for PSN %u routed after ring %u handle %u left its slot",
                      p.psn, it->ring, it->handle);
            check_not_acked(rec.edge, p.conn, p.psn);
            streams[p.conn * kLinks + link].push_back(StreamEntry{rec.payload, kNoTime});
            requests.erase(it);
            return;
        }

        error(rec.edge, int(p.conn), "route of payload type %u", p.type);
    }

    void check_not_acked(uint64_t edge, unsigned conn, uint32_t psn)
    {
        const ConnState& c = conns[conn];
        Slot s = read_slot(conn, psn);
        if (classify_window(c.edge, psn) != OUT_DISPATCHED)
            error(edge, int(conn), "request for PSN %u, behind edge %u", psn, c.edge);
        else if (s.state == ST_ACKED && s.epoch == psn_epoch(psn))
            error(edge, int(conn), "request for PSN %u, which is acknowledged", psn);
    }

    void process_transmit(const TransmitRecord& rec)
    {
        Payload p = decode_payload(rec.payload);
        if (p.type == PL_IDLE) return;
        stats.transmitted++;
        std::deque<StreamEntry>& stream = streams[p.conn * kLinks + (rec.link & 3)];
        if (stream.empty()) {
            error(now, int(p.conn), "time %" PRIu64 " link %u sent %s PSN %u, none expected",
                  rec.time, rec.link, p.type == PL_UPDATE ? "update" : "request", p.psn);
            return;
        }
        StreamEntry expected = stream.front();
        stream.pop_front();
        if (expected.payload != rec.payload) {
            Payload e = decode_payload(expected.payload);
            error(now, int(p.conn), "time %" PRIu64 " link %u sent type %u PSN %u, expected type %u PSN %u", rec.time,
                  rec.link, p.type, p.psn, e.type, e.psn);
            return;
        }
        if (p.type == PL_UPDATE && expected.ack_time != kNoTime && rec.time >= expected.ack_time) {
            uint64_t latency = rec.time - expected.ack_time;
            stats.max_update_latency = std::max(stats.max_update_latency, latency);
            if (config.update_latency_limit && latency > config.update_latency_limit)
                error(now, int(p.conn), "update to PSN %u at time %" PRIu64 " is %" PRIu64 " after its ACK", p.psn,
                      rec.time, latency);
        }
    }

    // BATCHES
    void flush()
    {
        if (!batch_open) return;
        batch_open = false;
        std::stable_sort(batch_commits.begin(), batch_commits.end(),
                         [](const CommitRecord& a, const CommitRecord& b) { return a.bank < b.bank; });
        for (const AllocRecord& rec : batch_allocs) process_alloc(rec);
        for (const CommitRecord& rec : batch_commits) process_commit(rec);
        for (const ScanReadRecord& rec : batch_reads) process_read(rec);
        for (const SweepRecord& rec : batch_sweeps) process_sweep(rec);
        if (!batch_steers.empty()) process_steers(batch_steers);
        for (const RouteRecord& rec : batch_routes) process_route(rec);
        batch_allocs.clear();
        batch_commits.clear();
        batch_reads.clear();
        batch_sweeps.clear();
        batch_steers.clear();
        batch_routes.clear();
    }

    void open_batch(uint64_t edge)
    {
        if (batch_open && edge > batch_edge) flush();
        if (batch_open && edge < batch_edge)
            error(edge, -1, "record out of edge order (after edge %" PRIu64 ")", batch_edge);
        if (!batch_open) {
            batch_open = true;
            batch_edge = edge;
        }
        now = std::max(now, edge);
    }

    // TIME-BASED CHECKS
    void check_time(uint64_t edge)
    {
        now = std::max(now, edge);
        if (config.timeout_units) {
            for (unsigned ring = 0; ring < kLinks; ring++) {
                Ring& r = rings[ring];
                normalize(r);
                if (r.tail_seq >= r.taken) continue;
                unsigned tail = unsigned(r.tail_seq % kHandles);
                if (r.walk_open && r.tail_seq < r.walk_end) continue;
                uint64_t age = ticks - r.take_tick[tail];
                if (age > uint64_t(config.timeout_ticks) + config.timeout_slack_ticks &&
                    r.overdue_reported != r.tail_seq) {
                    r.overdue_reported = r.tail_seq;
                    error(now, r.conn[tail], "ring %u handle %u (PSN %u) aged %" PRIu64 " ticks without a rewind",
                          ring, tail, r.psn[tail], age);
                }
            }
        }
        if (config.parked_age_limit) {
            for (ParkedEvent& p : miss) {
                uint64_t age = now - p.park_edge;
                if (!p.xoff_reported && !parked_xoff && age > config.parked_age_limit + config.parked_slack_edges) {
                    p.xoff_reported = true;
                    error(now, int(p.conn), "parked event aged %" PRIu64 " edges with no XOFF", age);
                }
                if (!p.fill_reported && conns[p.conn].line < 0 &&
                    age > config.parked_age_limit + config.idle_evict_edges + config.parked_slack_edges) {
                    p.fill_reported = true;
                    error(now, int(p.conn), "parked event aged %" PRIu64 " edges and its connection is not filled",
                          age);
                }
            }
        }
    }
};


// PUBLIC INTERFACE

TrackerModel::TrackerModel(const ModelConfig& config) : impl_(new Impl(config)) {}

TrackerModel::~TrackerModel() = default;

void TrackerModel::on_event_sent(uint64_t time, unsigned link, uint64_t event)
{
    impl_->stats.events_sent++;
    if (!impl_->config.track_sent) return;
    LinkSent& ls = impl_->sent[link & 3];
    ls.entries.push_back(SentEntry{ls.next_seq++, time, event, 0});
}

void TrackerModel::on_lost_event(unsigned link, uint64_t event)
{
    Impl& m = *impl_;
    m.flush();
    if (!m.config.track_sent) return;
    LinkSent& ls = m.sent[link & 3];
    for (auto& entry : ls.entries) {
        if (entry.state == 0 && entry.event == event) {
            entry.state = 2;
            m.stats.events_lost++;
            while (!ls.entries.empty() && ls.entries.front().state != 0) ls.entries.pop_front();
            return;
        }
    }
    m.error(m.now, int(decode_event(event).conn),
            "link %u event %016" PRIx64 " declared lost, but none is waiting for steering", link, event);
}

void TrackerModel::on_alloc(const AllocRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->alloc_records = true;
    impl_->batch_allocs.push_back(record);
}

void TrackerModel::on_steer(const SteerRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->batch_steers.push_back(record);
}

void TrackerModel::on_commit(const CommitRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->batch_commits.push_back(record);
}

void TrackerModel::on_scan_read(const ScanReadRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->batch_reads.push_back(record);
}

void TrackerModel::on_sweep(const SweepRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->batch_sweeps.push_back(record);
}

void TrackerModel::on_route(const RouteRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->batch_routes.push_back(record);
}

void TrackerModel::on_transmit(const TransmitRecord& record)
{
    impl_->flush();
    impl_->process_transmit(record);
}

void TrackerModel::flush()
{
    impl_->flush();
}

// LATER UNITS

void TrackerModel::advance(uint64_t edge)
{
    impl_->flush();
    impl_->check_time(edge);
}

void TrackerModel::timer_tick(uint64_t edge)
{
    Impl& m = *impl_;
    m.flush();
    if (!m.xoff_held) m.ticks++;
    m.check_time(edge);
}

void TrackerModel::set_xoff_held(uint64_t edge, bool held)
{
    impl_->flush();
    impl_->now = std::max(impl_->now, edge);
    impl_->xoff_held = held;
}

void TrackerModel::set_link_up(uint64_t edge, unsigned link, bool up)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    unsigned bit = 1u << (link & 3);
    bool was_up = m.link_up & bit;
    if (was_up && !up && m.config.timeout_units) {
        Ring& r = m.rings[link & 3];
        r.walk_open = true;
        r.walk_end = r.taken;
    }
    m.link_up = up ? (m.link_up | bit) : (m.link_up & ~bit);
}

RewindResult TrackerModel::rewind(uint64_t edge, unsigned reason, unsigned ring, unsigned handle, unsigned path)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    RewindResult refused;
    if (ring >= kLinks || handle >= kHandles || path >= 64) {
        m.error(edge, -1, "rewind of ring %u handle %u path %u is out of range", ring, handle, path);
        return refused;
    }
    Ring& r = m.rings[ring];
    m.normalize(r);
    bool live = r.live[handle] != 0;
    bool is_tail = live && r.seq[handle] == r.tail_seq;
    int conn = live ? int(r.conn[handle]) : -1;

    switch (reason) {
    case RW_TIMEOUT: {
        if (!is_tail) {
            m.error(edge, conn, "timeout rewind of ring %u handle %u, which is not the ring's oldest live handle",
                    ring, handle);
            return refused;
        }
        uint64_t age = m.ticks - r.take_tick[handle];
        if (age < m.config.timeout_ticks) {
            m.error(edge, conn, "timeout rewind of ring %u handle %u aged only %" PRIu64 " ticks", ring, handle, age);
            return refused;
        }
        break;
    }
    case RW_LOST_LINK:
        if (!r.walk_open || !is_tail || r.seq[handle] >= r.walk_end) {
            m.error(edge, conn, "lost-link rewind of ring %u handle %u out of walk order or with no loss", ring,
                    handle);
            return refused;
        }
        break;
    case RW_PATH_SILENCE: {
        uint64_t quiet = m.ticks - m.path_last_ack[path];
        if (quiet < m.config.timeout_ticks) {
            m.error(edge, conn, "silence rewind of path %u, which had an ACK %" PRIu64 " ticks ago", path, quiet);
            return refused;
        }
        if (!live) {
            RewindResult result;
            result.legal = true;
            return result;
        }
        break;
    }
    default:
        m.error(edge, conn, "rewind reason %u cannot be driven from outside", reason);
        return refused;
    }

    Slot s = m.read_slot(r.conn[handle], r.psn[handle]);
    if (s.ring != ring || s.handle != handle || !m.slot_has_live_handle(r.conn[handle], r.psn[handle])) {
        m.error(edge, conn, "ring %u handle %u is live but its slot (PSN %u) does not hold it", ring, handle,
                r.psn[handle]);
        return refused;
    }
    RewindResult result = m.rewind_handle(edge, ring, handle, reason == RW_PATH_SILENCE, path);
    if (r.walk_open) {
        m.normalize(r);
        if (r.tail_seq >= r.walk_end) r.walk_open = false;
    }
    return result;
}

RewindResult TrackerModel::backstop(uint64_t edge, unsigned conn, unsigned preferred_link)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    RewindResult result;
    conn &= 0x3FF;
    ConnState& c = m.conn_state(conn);
    m.refresh_trail(conn);
    result.conn = conn;
    result.psn = c.edge;
    if (!c.known || !c.has_highest || psn_distance(c.edge, c.highest_sent) >= (1u << 23)) {
        m.error(edge, int(conn), "trailing PSN %u requested, but nothing at or beyond it was reported sent", c.edge);
        return result;
    }
    Slot s = m.read_slot(conn, c.edge);
    bool same_epoch = s.state != ST_FREE && s.epoch == psn_epoch(c.edge);
    if (c.trail_live || (same_epoch && s.state != ST_ACKED && s.state != ST_FREE)) {
        m.error(edge, int(conn), "trailing PSN %u requested while its slot has a live or waiting handle", c.edge);
        return result;
    }
    if (m.ticks - c.trail_since < m.config.timeout_ticks) {
        m.error(edge, int(conn), "trailing PSN %u requested after %" PRIu64 " ticks without a handle", c.edge,
                m.ticks - c.trail_since);
        return result;
    }
    result.legal = true;
    result.acted = true;
    m.stats.rewinds++;
    m.write_slot(conn, c.edge, Slot{ST_REWOUND, 0, 0, 0, psn_epoch(c.edge), 0});
    int up = m.first_up(preferred_link & 3, m.link_up);
    result.request_link = up >= 0 ? unsigned(up) : (preferred_link & 3);
    if (up < 0 || !m.take_for_rewind(edge, conn, c.edge, result.request_link, &result)) {
        result.waiting = true;
        m.waiting.push_back(WaitingRewind{conn, c.edge, result.request_link});
    }
    m.refresh_trail(conn);
    return result;
}

bool TrackerModel::edge_refresh(uint64_t edge, unsigned conn, unsigned preferred_link)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    ConnState& c = m.conn_state(conn);
    if (!m.config.refresh_edges || !c.known || edge - c.last_update_edge < m.config.refresh_edges) {
        m.error(edge, int(conn), "edge refresh %" PRIu64 " edges after the last update",
                edge - c.last_update_edge);
        return false;
    }
    m.updates.push_back(ExpectedUpdate{conn & 0x3FF, c.edge, preferred_link & 3, kNoTime, true});
    m.stats.updates++;
    c.last_update_edge = edge;
    return true;
}

bool TrackerModel::request_check(uint64_t edge, uint64_t request, bool rtl_kept)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    Payload p = decode_payload(request);
    auto it = std::find_if(m.requests.begin(), m.requests.end(),
                           [&](const PendingRequest& r) { return r.payload == request; });
    if (it == m.requests.end()) {
        m.error(edge, int(p.conn), "request check of PSN %u, which no rewind made", p.psn);
        return false;
    }
    bool keep = m.handle_owned(it->ring, it->handle, it->conn, it->psn);
    if (keep != rtl_kept)
        m.error(edge, int(p.conn), "request for PSN %u %s, model %s", p.psn, rtl_kept ? "kept" : "discarded",
                keep ? "keeps it" : "discards it");
    if (!keep) {
        m.requests.erase(it);
        m.stats.requests_discarded++;
    }
    return keep;
}

bool TrackerModel::evict(uint64_t edge, unsigned line_index)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (line_index >= kLines || !m.lines[line_index].valid) {
        m.error(edge, -1, "eviction of line %u, which holds no connection", line_index);
        return false;
    }
    LineState& line = m.lines[line_index];
    int conn = int(line.conn);
    for (const auto& queue : m.bank_queue)
        for (const Dispatch& d : queue)
            if (d.op.line == line_index) {
                m.error(edge, conn, "eviction of line %u with PSN %u still in flight", line_index, d.op.psn);
                return false;
            }
    if (line.reads) {
        m.error(edge, conn, "eviction of line %u during a sweep", line_index);
        return false;
    }
    if (edge - line.last_use < m.config.idle_evict_edges) {
        m.error(edge, conn, "eviction of line %u idle for only %" PRIu64 " edges", line_index,
                edge - line.last_use);
        return false;
    }
    for (unsigned i = 0; i < kLines; i++)
        if (m.lines[i].valid && m.lines[i].last_use < line.last_use) {
            m.error(edge, conn, "eviction of line %u, but line %u was used less recently", line_index, i);
            return false;
        }
    m.conn_state(line.conn).line = -1;
    line = LineState();
    line.reserved = !m.miss.empty();
    m.stats.evictions++;
    return true;
}

bool TrackerModel::fill(uint64_t edge, unsigned line_index, unsigned conn)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    conn &= 0x3FF;
    if (line_index >= kLines || m.lines[line_index].valid) {
        m.error(edge, int(conn), "fill into line %u, which is not free", line_index);
        return false;
    }
    if (m.conns[conn].line >= 0) {
        m.error(edge, int(conn), "fill of a connection already in line %d", m.conns[conn].line);
        return false;
    }
    if (!m.miss.empty() && m.miss.front().conn != conn) {
        m.error(edge, int(conn), "fill ahead of connection %u, which holds the oldest parked event",
                m.miss.front().conn);
        return false;
    }
    m.allocate(edge, line_index, conn);
    m.stats.fills++;
    return true;
}

void TrackerModel::set_parked_xoff(uint64_t edge, bool on)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (on && !m.parked_xoff) {
        bool aged = !m.miss.empty() && m.config.parked_age_limit &&
                    edge - m.miss.front().park_edge >= m.config.parked_age_limit;
        if (!aged && m.miss.size() < kMissHighWater)
            m.error(edge, -1, "XOFF for parked events with %zu parked and none at the age limit", m.miss.size());
    }
    m.parked_xoff = on;
}

// END OF RUN

bool TrackerModel::finish()
{
    Impl& m = *impl_;
    m.flush();
    m.check_time(m.now);

    for (unsigned link = 0; link < kLinks; link++) {
        size_t missing = 0;
        for (const SentEntry& entry : m.sent[link].entries) {
            if (entry.state != 0) continue;
            if (missing++ < 4)
                m.error(m.now, int(decode_event(entry.event).conn),
                        "link %u event %016" PRIx64 " sent at %" PRIu64 " never reached steering and was not lost",
                        link, entry.event, entry.time);
        }
        if (missing > 4) m.error(m.now, -1, "link %u: %zu more events never reached steering", link, missing - 4);
    }
    for (unsigned bank = 0; bank < kBanks; bank++)
        for (const Dispatch& d : m.bank_queue[bank])
            m.error(m.now, int(d.op.conn), "PSN %u dispatched to bank %u at edge %" PRIu64 " never committed",
                    d.op.psn, bank, d.steer_edge);
    for (unsigned i = 0; i < kLines; i++) {
        const LineState& line = m.lines[i];
        if (!line.valid) continue;
        uint32_t expected = m.first_unacked(line.conn);
        if (expected != m.conns[line.conn].edge)
            m.error(m.now, int(line.conn), "line %u ended at edge %u, first unacked PSN is %u", i,
                    m.conns[line.conn].edge, expected);
    }
    for (const ExpectedUpdate& u : m.updates)
        m.error(m.now, int(u.conn), "update to PSN %u never routed", u.psn);
    for (const PendingRequest& r : m.requests)
        m.error(m.now, int(r.conn), "request for PSN %u never routed or discarded", r.psn);
    for (unsigned key = 0; key < m.streams.size(); key++)
        for (const StreamEntry& e : m.streams[key]) {
            Payload p = decode_payload(e.payload);
            m.error(m.now, int(p.conn), "%s PSN %u on link %u never reached the pins",
                    p.type == PL_UPDATE ? "update" : "request", p.psn, key % kLinks);
        }
    for (const WaitingRewind& w : m.waiting)
        m.error(m.now, int(w.conn), "rewind of PSN %u still waits for a handle", w.psn);
    for (unsigned ring = 0; ring < kLinks; ring++) {
        Ring& r = m.rings[ring];
        m.normalize(r);
        if (r.walk_open && r.tail_seq < r.walk_end)
            m.error(m.now, -1, "lost-link walk of ring %u left handle %u live", ring,
                    unsigned(r.tail_seq % kHandles));
    }
    for (const ParkedEvent& p : m.miss)
        if (m.conns[p.conn].line >= 0)
            m.error(m.now, int(p.conn), "parked event %016" PRIx64 " of a filled connection never replayed",
                    p.event);
    return ok();
}

bool TrackerModel::ok() const
{
    return impl_->error_total == 0;
}

const std::vector<std::string>& TrackerModel::errors() const
{
    return impl_->errors;
}

void TrackerModel::print_errors(FILE* out) const
{
    const Impl& m = *impl_;
    size_t shown = std::min<size_t>(m.errors.size(), m.config.errors_printed);
    for (size_t i = 0; i < shown; i++) fprintf(out, "model: %s\n", m.errors[i].c_str());
    if (m.error_total > shown) fprintf(out, "model: %" PRIu64 " more errors\n", m.error_total - shown);
}

void TrackerModel::print_summary(FILE* out) const
{
    const ModelStats& s = impl_->stats;
    fprintf(out,
            "model: sent %" PRIu64 " lost %" PRIu64 " steered %" PRIu64 " dispatched %" PRIu64 " behind %" PRIu64
            " protocol %" PRIu64 " parked %" PRIu64 "\n",
            s.events_sent, s.events_lost, s.steered, s.dispatched, s.behind, s.protocol, s.parked);
    fprintf(out, "model: commits %" PRIu64 " (", s.commits);
    for (unsigned d = 0; d < 7; d++) fprintf(out, "%s%s %" PRIu64, d ? ", " : "", decision_name(d), s.decisions[d]);
    fprintf(out, ") anomalies %" PRIu64 "\n", s.anomalies);
    fprintf(out,
            "model: reads %" PRIu64 " sweeps %" PRIu64 " updates %" PRIu64 " routes %" PRIu64
            " transmitted %" PRIu64 " worst update latency %" PRIu64 "\n",
            s.scan_reads, s.sweeps, s.updates, s.routes, s.transmitted, s.max_update_latency);
    fprintf(out, "model: %" PRIu64 " errors\n", impl_->error_total);
}

// QUERIES

const ModelStats& TrackerModel::stats() const
{
    return impl_->stats;
}

uint32_t TrackerModel::connection_edge(unsigned conn) const
{
    return impl_->conns[conn & 0x3FF].edge;
}

Slot TrackerModel::slot(unsigned conn, uint32_t psn) const
{
    return impl_->read_slot(conn, psn);
}

int TrackerModel::line_of(unsigned conn) const
{
    return impl_->conns[conn & 0x3FF].line;
}

int TrackerModel::connection_of(unsigned line) const
{
    return line < kLines && impl_->lines[line].valid ? int(impl_->lines[line].conn) : -1;
}

uint32_t TrackerModel::first_unacked(unsigned conn) const
{
    return impl_->first_unacked(conn);
}

size_t TrackerModel::parked_count() const
{
    return impl_->miss.size();
}

size_t TrackerModel::expected_pending(unsigned conn, unsigned link) const
{
    return impl_->streams[(conn & 0x3FF) * kLinks + (link & 3)].size();
}

RingStatus TrackerModel::ring_status(unsigned ring) const
{
    Impl& m = *impl_;
    Ring& r = m.rings[ring & 3];
    RingStatus status;
    status.room = m.room(r);
    status.live = r.live_count;
    status.span = kHandles - status.room;
    status.head = unsigned(r.taken % kHandles);
    status.has_tail = r.tail_seq < r.taken;
    status.tail = unsigned(r.tail_seq % kHandles);
    return status;
}

bool TrackerModel::handle_live(unsigned ring, unsigned handle) const
{
    return handle < kHandles && impl_->rings[ring & 3].live[handle];
}

}  // namespace tracker
