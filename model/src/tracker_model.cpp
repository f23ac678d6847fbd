#include "tracker_model.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <deque>
#include <map>
#include <unordered_set>

namespace tracker {

namespace {

constexpr uint64_t kNoTime = ~uint64_t(0);
constexpr uint64_t kNever = ~uint64_t(0);
constexpr size_t kErrorsKept = 10000;
constexpr unsigned kMissHighWater = 256;
constexpr unsigned kEarlyLimit = kHandles - 192;     // occupancy above which a ring rewinds its tail early
constexpr unsigned kEarlySlack = 16;                  // registered room and walk lag, in positions
constexpr unsigned kRoomSend = 64;
constexpr unsigned kRoomRewind = 2;
constexpr unsigned kParkedRewinds = 128;
constexpr unsigned kParkRoom = 124;          // the arbiter's limits of parked rewinds and miss-buffer entries,
constexpr unsigned kMissRoom = 500;          // each with every credit in flight
constexpr unsigned kUndecided = 4;        // a direct rewind not yet taken by the drain
constexpr uint64_t kRoomEscape = 256;     // edges a send waits for room_send before going on without a handle
constexpr uint64_t kCheckRecordLag = 6;  // accept edge to check record: CHECK_LATENCY 4, verdict, monitor
constexpr unsigned kReasonBackstop = 4;   // Dispatch reasons beyond the candidate reasons
constexpr unsigned kReasonLostReport = 5;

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
    unsigned lane;       // 0..3 event lanes, 4 rewind lane
    unsigned reason;     // rewinds: candidate reason, or kReasonBackstop, kReasonLostReport
    bool credit = false; // holds a rewind credit of op.link
    bool replayed = false; // that credit was taken by the drain for a parked op
};

struct Published {
    uint32_t value;
    uint64_t edge;
};

enum Holder : uint8_t { HOLD_OLD = 0, HOLD_NEW = 1, HOLD_ZERO = 2 };

struct LineState {
    bool valid = false;
    bool removed = false;     // taken out of the map, never free for steering's own allocation
    unsigned conn = 0;
    std::vector<Published> published;
    size_t used_index[4] = {0, 0, 0, 0};   // per link: each lane's edge copy only moves forward
    uint64_t last_use = 0;
    uint64_t last_use_tick = 0;
    unsigned reads = 0;
    uint32_t snapshot_first = 0;
    bool snapshot_link_valid = false;
    unsigned snapshot_link = 0;
    bool ack_seen = false;
    unsigned ack_link = 0;
    bool behind = false;      // steering's parked-behind flag, as observed
    uint64_t behind_changed = 0;

    // eviction and fill in progress
    bool moving = false;
    int old_conn = -1;
    int new_conn = -1;
    std::vector<uint8_t> holder;
    unsigned filled = 0;
    bool fill_started = false;
    uint64_t inserted_edge = 0;
};

struct ConnState {
    bool known = false;
    uint32_t edge = 0;
    int line = -1;
    std::vector<uint32_t> slots;
    std::vector<uint64_t> ack_time;
    std::vector<uint64_t> ack_edge;
    uint64_t bitmap[kWindow / 64] = {};
    std::unordered_set<uint32_t> acked_psns;
    bool has_highest = false;
    uint32_t highest_sent = 0;
    bool any_update = false;
    uint64_t last_update_edge = 0;
    uint64_t last_update_tick = 0;
    unsigned last_update_link = 0;
    unsigned previous_update_link = 0;   // before the last change, for records read earlier
    uint64_t update_link_changed = 0;
    bool resend_owed = false;
    bool resend_allowed = false;  // its last update's link stopped being live, no resend seen yet
    unsigned resend_link = 0;     // that link
    uint64_t edge_move_age = 0;
    uint64_t previous_move_age = 0;   // edge_move_age before the last move
    uint32_t previous_edge = 0;
    uint64_t edge_changed = 0;
    bool trail_init = false;
    bool trail_live = false;
    uint32_t trail_psn = 0;
    uint64_t trail_since = 0;
    bool backstop_reported = false;
    unsigned parked = 0;
    uint64_t parked_cleared = 0;
    uint64_t last_park_edge = 0;
    unsigned parks_at_last_edge = 0;
    uint64_t last_drain_seq = 0;     // drain order of its last entry taken from the miss buffer
    bool evicting = false;    // its line is being emptied
    uint64_t move_end_age = 0;   // age ticks at the insertion that ended its last eviction or fill
    bool filling = false;     // its words are being moved into a line
    bool demand = false;
    bool demand_reported = false;
};

struct ParkedEntry {
    BankOp op;
    unsigned link;
    uint64_t event;           // 0 for a rewind or check
    unsigned conn;
    uint64_t park_edge;
    uint64_t pin_time;
    unsigned reason;
    bool credit;              // a rewind sent to the cache controller's port holds its credit
    bool replayed = false;    // the drain took the credit again for a parked rewind or check
    uint64_t write_edge = 0;  // edge of the buffer write
    unsigned action = kUndecided;   // direct port: the drain's choice once made
    uint64_t seq = 0;         // drain order, from 1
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
    uint64_t request_id;      // 0 for an update
};

struct PendingRequest {
    uint64_t id;
    uint64_t payload;
    unsigned conn;
    uint32_t psn;
    unsigned ring;
    unsigned handle;
    unsigned link;
    bool routed;
    unsigned route_link;
    bool credit;
    bool replayed;
};

struct Entry {
    bool live = false;        // not done, as the commits left it
    bool applied = false;     // not done, as the manager has applied the releases
    bool owed = false;        // released by a commit, the manager's release not seen yet
    bool rewind = false;
    bool timed_out = false;   // reason 0 candidate issued for this take
    uint16_t conn = 0;
    uint16_t slot = 0;
    uint8_t path = 0;
    uint32_t psn = 0;         // built main path: full PSN
    uint64_t seq = ~uint64_t(0);
    uint64_t take_tick = 0;   // age ticks at the take
    uint64_t released_edge = 0;
    uint64_t applied_edge = 0;   // the manager set its done bit
};

struct Walk {
    bool open = false;
    uint64_t end = 0;
    uint64_t next = 0;
    uint64_t started = 0;
};

struct Ring {
    std::vector<Entry> entries = std::vector<Entry>(kHandles);
    uint64_t taken = 0;
    uint64_t tail_seq = 0;      // oldest live take, commit view
    uint64_t applied_tail = 0;  // oldest not-done take, manager view
    unsigned live_count = 0;
    uint64_t timeout_next = 0;
    Walk lost;
    Walk silence[16];
    bool need_room = false;
    uint64_t need_room_changed = 0;
    uint64_t wait_start = 0;         // need_room rose, or the last send without a handle
    uint64_t room_wait = 0;          // length of the last wait for room_send, in edges
    bool early_open = false;
    uint64_t early_seq = 0;
    unsigned room_before = kHandles;   // applied room at the end of the previous edge
    uint64_t send_take_edge = kNever;
    bool send_held = false;            // a send with room_send waits in the resolve stage of its link
    uint64_t overdue_reported = ~uint64_t(0);
    uint64_t head_before = 0;          // taken at the start of the current edge
};

struct Candidate {
    CandidateRecord record;
    uint64_t seq;
};

struct PathState {
    bool sent = false;          // a send since the last ACK
    uint64_t last_ack = 0;      // age ticks
    bool reported = false;
};

// A send with bit 42 taken into the lost-report queue, until its CHECK reaches the rewind lane or it
// is dropped.
struct LostReport {
    uint64_t event = 0;
    unsigned link = 0;          // arrival link
    unsigned plane = 0;
    unsigned conn = 0;
    uint32_t psn = 0;
    uint64_t taken_edge = 0;
    bool issued = false;        // taken by the rewind arbiter
    uint64_t issued_edge = 0;
    int carrier = -1;           // the link rule at that take, and before a recent change of the live links
    int carrier_before = -1;
};

// A send with bit 42 read from a receive FIFO, honoured or steered, judged once the window around
// its edge is settled.
struct Honour {
    uint64_t edge = 0;
    unsigned plane = 0;
    bool honoured = false;
    unsigned link = 0;
    unsigned conn = 0;
    uint32_t psn = 0;
};

struct Span {
    uint64_t from = 0;
    uint64_t to = ~uint64_t(0);   // first edge outside, provisional until passed
};

struct LostPlane {
    std::vector<Span> spans;                         // the honour window as the taps give it
    bool up = false;                                 // link_up of the receive link
    bool loss_seen = false;
    uint64_t loss_edge = 0;
    bool walked = false;                             // the lost-link walk has started since the last loss
    size_t rises_checked = 0, falls_checked = 0;     // spans compared with the RTL's lost_window
    std::vector<std::pair<uint64_t, bool>> rtl;      // lost_window changes
    size_t rtl_checked = 0;
    bool rtl_level = false;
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
    std::deque<ParkedEntry> miss;
    std::deque<ParkedEntry> drained;     // taken from the miss buffer, commit not seen yet
    std::deque<ParkedEntry> direct;      // rewinds sent to the cache controller's rewind port
    uint64_t drain_seq = 0;
    std::vector<unsigned> finishing;     // nothing parked, but an entry taken before its last is pending
    unsigned parked_rewinds = 0;
    uint64_t rewinds_held_tick = 0;      // age tick at which the arbiter last could not issue
    std::deque<ExpectedUpdate> updates;
    std::vector<std::deque<StreamEntry>> streams = std::vector<std::deque<StreamEntry>>(kConnections * kLinks);
    std::deque<PendingRequest> requests;
    uint64_t next_request_id = 1;
    Ring rings[kLinks];
    std::deque<TakeRecord> lane_takes[kLinks + 1];
    std::deque<Candidate> arbiter;
    unsigned in_flight[kLinks] = {};
    unsigned issued[kLinks] = {};        // of them, held by rewinds and checks the arbiter issued
    PathState paths[64];
    std::deque<unsigned> demands;
    std::vector<uint64_t> demand_tick = std::vector<uint64_t>(kConnections, 0);
    unsigned link_up = 0xF;
    unsigned link_up_before = 0xF;
    uint64_t link_up_changed = 0;
    bool xoff_held = false;
    uint64_t xoff_changed = 0;
    bool parked_xoff = false;
    bool eviction_since_xoff = false;
    uint64_t ticks = 0;          // every tick
    uint64_t age_ticks = 0;      // ticks while no link that is up is held in XOFF
    uint64_t age_tick_edge = 0;
    uint64_t now = 0;
    uint64_t checked_ticks = ~uint64_t(0);

    bool batch_open = false;
    uint64_t batch_edge = 0;
    std::vector<AllocRecord> batch_allocs;
    bool alloc_records = false;          // set by the first allocation record
    std::vector<SteerRecord> batch_steers;
    std::vector<CommitRecord> batch_commits;
    std::vector<ScanReadRecord> batch_reads;
    std::vector<SweepRecord> batch_sweeps;
    std::vector<RouteRecord> batch_routes;
    std::vector<TickRecord> batch_ticks;
    std::vector<TakeRecord> batch_takes;
    std::vector<ReleaseRecord> batch_releases;
    std::vector<CandidateRecord> batch_candidates;
    std::vector<WalkRecord> batch_walks;
    std::vector<PathRecord> batch_paths;
    bool path_records = false;           // set by the first path record
    std::map<uint64_t, uint64_t> sends_owed;   // edge of the pulse, paths
    std::vector<RewindLaneRecord> batch_lanes;
    std::vector<DrainRecord> batch_drains;
    std::vector<MapRecord> batch_maps;
    std::vector<CheckRecord> batch_checks;
    std::vector<LostTakeRecord> batch_lost_takes;
    std::vector<LostOpRecord> batch_lost_issues;
    std::vector<LostOpRecord> batch_lost_drops;

    std::deque<LostReport> lost_reports;
    std::deque<Honour> honours;
    LostPlane lost_planes[kLinks];
    bool lost_window_fed = false;

    explicit Impl(const ModelConfig& c) : config(c) {}

    bool contract() const { return config.timeout_units; }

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

    bool recent(uint64_t changed, uint64_t edge) const { return edge <= changed + config.record_lag_edges; }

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

    bool cached(unsigned conn) const
    {
        const ConnState& c = conns[conn & 0x3FF];
        return c.line >= 0 && lines[c.line].valid && lines[c.line].conn == (conn & 0x3FF);
    }

    void set_edge(unsigned conn, uint32_t value, uint64_t edge)
    {
        ConnState& c = conn_state(conn);
        if (value == c.edge) return;
        c.previous_edge = c.edge;
        c.previous_move_age = c.edge_move_age;
        c.edge_changed = edge;
        c.edge = value;
        c.edge_move_age = age_ticks;
        c.backstop_reported = false;
    }

    // The arbiter and the walker read the context a few cycles before their record.
    bool edge_matches(const ConnState& c, uint32_t value, uint64_t edge) const
    {
        return value == c.edge || (value == c.previous_edge && recent(c.edge_changed, edge));
    }

    int first_up(unsigned preferred, unsigned mask) const
    {
        for (unsigned i = 0; i < kLinks; i++) {
            unsigned k = (preferred + i) & 3;
            if (mask & (1u << k)) return int(k);
        }
        return -1;
    }

    // Carrying link by the link rule, allowing the route_live a record may lag by.
    bool link_rule_ok(unsigned preferred, unsigned chosen, uint64_t edge) const
    {
        if (first_up(preferred, link_up) == int(chosen)) return true;
        return recent(link_up_changed, edge) && first_up(preferred, link_up_before) == int(chosen);
    }

    bool link_live(unsigned link, uint64_t edge) const
    {
        return ((link_up >> link) & 1) || (recent(link_up_changed, edge) && ((link_up_before >> link) & 1));
    }

    // RINGS
    Entry* entry_of(Ring& r, uint64_t seq) { return &r.entries[seq % kHandles]; }

    bool seq_live(const Ring& r, uint64_t seq) const
    {
        const Entry& e = r.entries[seq % kHandles];
        return e.live && e.seq == seq;
    }

    bool seq_applied(const Ring& r, uint64_t seq) const
    {
        const Entry& e = r.entries[seq % kHandles];
        return e.applied && e.seq == seq;
    }

    void normalize(Ring& r)
    {
        while (r.tail_seq < r.taken && !seq_live(r, r.tail_seq)) r.tail_seq++;
        while (r.applied_tail < r.taken && !seq_applied(r, r.applied_tail)) r.applied_tail++;
    }

    unsigned room(Ring& r)
    {
        normalize(r);
        return unsigned(kHandles - (r.taken - r.applied_tail));
    }

    // Sequence number of a handle in [taken - kHandles, taken), or kNever.
    uint64_t seq_of(const Ring& r, unsigned handle) const
    {
        if (handle >= kHandles) return kNever;
        const Entry& e = r.entries[handle];
        if (e.seq == ~uint64_t(0) || e.seq % kHandles != handle) return kNever;
        return e.seq;
    }

    // Built main path: steering stamps from a wrapping counter.
    unsigned take_counter(Ring& r)
    {
        unsigned pos = unsigned(r.taken % kHandles);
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
        Entry& e = r.entries[handle];
        if (e.live)
            stats.handle_reuses++;
        else
            r.live_count++;
        e.live = e.applied = true;
        e.conn = static_cast<uint16_t>(conn);
        e.slot = static_cast<uint16_t>(psn_slot(psn));
        e.psn = psn;
        e.seq = r.taken - 1;
        e.take_tick = age_ticks;
    }

    bool handle_owned(unsigned ring, unsigned handle, unsigned conn, uint32_t psn) const
    {
        if (handle >= kHandles) return false;
        const Entry& e = rings[ring & 3].entries[handle];
        return e.live && e.conn == conn && e.slot == psn_slot(psn) && (contract() || e.psn == psn);
    }

    void release(uint64_t edge, unsigned ring, unsigned handle, unsigned conn, uint32_t psn, const char* why)
    {
        if (handle == kNoHandle) return;
        if (!handle_owned(ring, handle, conn, psn)) {
            if (contract())
                error(edge, int(conn), "PSN %u %s releases ring %u handle %u, which it does not hold", psn, why,
                      ring, handle);
            return;
        }
        Ring& r = rings[ring & 3];
        Entry& e = r.entries[handle];
        e.live = false;
        e.released_edge = edge;
        r.live_count--;
        if (config.release_records && contract()) {
            e.owed = true;
        } else {
            e.applied = false;
            e.applied_edge = edge;
        }
    }

    bool slot_has_live_handle(unsigned conn, uint32_t psn) const
    {
        Slot s = read_slot(conn, psn);
        bool live_state = s.state == ST_OUTSTANDING || s.state == ST_REWOUND;
        return live_state && s.epoch == psn_epoch(psn) && handle_owned(s.ring, s.handle, conn, psn);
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
            c.trail_since = age_ticks;
        } else if (live != c.trail_live) {
            c.trail_live = live;
            if (!live) c.trail_since = age_ticks;
        }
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

    BankOp event_op(const SteerRecord& rec, const Event& ev, unsigned line_index)
    {
        BankOp op;
        op.code = ev.type == EV_SEND ? OPC_SEND : ev.type == EV_RESEND ? OPC_RESEND : OPC_ACK;
        op.line = line_index;
        op.psn = ev.psn;
        op.path = ev.path;
        op.link = rec.link & 3;
        op.conn = ev.conn;
        return op;
    }

    // A send that waited kRoomEscape edges for room_send goes on with no handle.
    bool room_escape(uint64_t edge, unsigned ring)
    {
        Ring& r = rings[ring];
        uint64_t waited = r.need_room ? edge - std::min(edge, r.wait_start) : r.room_wait;
        if (waited + config.record_lag_edges < kRoomEscape) return false;
        if (!r.need_room && !recent(r.need_room_changed, edge)) return false;
        r.wait_start = edge;
        r.room_wait = 0;
        return true;
    }

    // The take a lane made for a send when it accepted it.
    bool send_take(const SteerRecord& rec, const Event& ev, BankOp* op)
    {
        std::deque<TakeRecord>& takes = lane_takes[rec.link & 3];
        if (takes.empty() && room_escape(rec.edge, rec.link & 3)) {
            op->ring = rec.link & 3;
            op->handle = kNoHandle;
            stats.no_handle++;
            return true;
        }
        if (takes.empty()) {
            error(rec.edge, int(ev.conn), "link %u send of PSN %u reached steering without a handle take", rec.link,
                  ev.psn);
            return false;
        }
        TakeRecord take = takes.front();
        takes.pop_front();
        if (take.conn != ev.conn || take.slot != psn_slot(ev.psn) || take.path != (ev.path & 15))
            error(rec.edge, int(ev.conn), "link %u send of PSN %u took its handle for conn %u slot %u path %u",
                  rec.link, ev.psn, take.conn, take.slot, take.path);
        op->ring = take.ring;
        op->handle = take.handle;
        return true;
    }

    void dispatch(const SteerRecord& rec, BankOp op, uint64_t pin_time)
    {
        if (op.code != OPC_ACK && !contract()) {
            op.handle = take_counter(rings[op.link]);
            op.ring = op.link;
        }
        bank_queue[psn_bank(op.psn)].push_back(Dispatch{rec.edge, op, pin_time, rec.link & 3, 0});
        lines[op.line].last_use = rec.edge;
        lines[op.line].last_use_tick = ticks;
        stats.dispatched++;
    }

    void hand_back(uint64_t edge, const BankOp& op, const char* why)
    {
        if (!contract() || op.code == OPC_ACK) return;
        stats.hand_backs++;
        release(edge, op.ring, op.handle, op.conn, op.psn, why);
    }

    // A rewind's record comes at the edge of its handle take, and its buffer write can follow an
    // event's park some edges later, so buffer order follows the write edges.
    void park_entry(uint64_t edge, const BankOp& op, unsigned link, uint64_t event, uint64_t pin_time,
                    unsigned reason, uint64_t write_edge)
    {
        ParkedEntry entry{op, link, event, op.conn, edge, pin_time, reason, false};
        entry.write_edge = write_edge;
        auto at = miss.end();
        while (at != miss.begin() && std::prev(at)->write_edge > write_edge) --at;
        miss.insert(at, entry);
        ConnState& parked_conn = conn_state(op.conn);
        parked_conn.parks_at_last_edge = parked_conn.last_park_edge == edge ? parked_conn.parks_at_last_edge + 1 : 1;
        parked_conn.last_park_edge = edge;
        conn_state(op.conn).parked++;
        if (miss.size() > kMissEntries)
            error(edge, int(op.conn), "miss buffer holds %zu entries, more than %u", miss.size(), kMissEntries);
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
        line.last_use_tick = ticks;
        c.known = true;
        c.line = int(line_index);
        if (!c.any_update) c.last_update_edge = edge;
        refresh_trail(conn);
    }

    bool line_free(unsigned i) const { return !lines[i].valid && !lines[i].removed && !lines[i].moving; }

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
            if (line_free(i)) {
                expected = i;
                break;
            }
        if (rec.line != expected) {
            error(rec.edge, int(rec.conn), "allocated line %u, expected line %u", rec.line, expected);
            if (expected == kLines) return;
        }
        allocate(rec.edge, rec.line < kLines && line_free(rec.line) ? rec.line : expected, rec.conn);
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
        PathState& path = paths[ev.path & 63];
        if (path_records) {
            // path state follows steering's own pulses
        } else if (ev.type == EV_ACK) {
            // path_ack pulses at the lane take, which may precede an age tick this record follows
            path.sent = false;
            path.last_ack = age_ticks && recent(age_tick_edge, rec.edge) ? age_ticks - 1 : age_ticks;
            path.reported = false;
        } else {
            if (!path.sent) path.last_ack = age_ticks;      // silence counts from the first send after an ACK
            path.sent = true;
        }

        if (ev.lost && ev.type != EV_ACK && !rec.replay) {
            stats.lost_ignored++;
            honours.push_back(Honour{rec.pop_edge ? rec.pop_edge : rec.edge, path_plane(ev.path), false, rec.link & 3,
                                     ev.conn, ev.psn});
        }

        BankOp op = event_op(rec, ev, 0);
        if (contract() && ev.type != EV_ACK && !rec.replay) send_take(rec, ev, &op);
        if (contract()) {
            steer_contract(rec, ev, op, pin_time, allowed_lines);
            return;
        }

        // replay of a parked event
        if (rec.replay) {
            auto it = std::find_if(miss.begin(), miss.end(), [&](const ParkedEntry& p) { return p.conn == ev.conn; });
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
            op.line = unsigned(c.line);
            follow_outcome(rec, op, pin_time);
            return;
        }
        steer_miss(rec, ev, op, pin_time, allowed_lines);
    }

    void steer_miss(const SteerRecord& rec, const Event& ev, BankOp op, uint64_t pin_time,
                    const std::vector<unsigned>& allowed_lines)
    {
        ConnState& c = conn_state(ev.conn);
        if (alloc_records && c.parked == 0 && !allowed_lines.empty()) {
            error(rec.edge, int(ev.conn), "link %u %s with line %u free and no allocation", rec.link,
                  outcome_name(rec.outcome), allowed_lines.front());
            if (rec.outcome == OUT_PARKED) park(rec, op, pin_time);
            return;
        }
        if (c.parked > 0 || allowed_lines.empty()) {
            if (rec.outcome != OUT_PARKED)
                error(rec.edge, int(ev.conn), "link %u miss with no free line was %s, expected parked", rec.link,
                      outcome_name(rec.outcome));
            park(rec, op, pin_time);
            return;
        }
        if (rec.outcome == OUT_PARKED) {
            error(rec.edge, int(ev.conn), "link %u miss parked although line %u was free", rec.link,
                  allowed_lines.front());
            park(rec, op, pin_time);
            return;
        }
        unsigned line_index = rec.line;
        bool allowed = std::find(allowed_lines.begin(), allowed_lines.end(), line_index) != allowed_lines.end();
        if (line_index >= kLines || !line_free(line_index) || !allowed) {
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
        op.line = line_index;
        follow_outcome(rec, op, pin_time);
    }

    void park(const SteerRecord& rec, const BankOp& op, uint64_t pin_time)
    {
        stats.parked++;
        park_entry(rec.edge, op, rec.link & 3, rec.event, pin_time, 0, rec.edge);
    }

    // Steering parks while the connection is uncached or has entries in the miss buffer. Its
    // parked-behind flag clears only when the flag sweep next finds the last entry finished, which
    // is after the drain took it, so a lane that read the flag set may park what follows.
    void steer_contract(const SteerRecord& rec, const Event& ev, BankOp op, uint64_t pin_time,
                        const std::vector<unsigned>& allowed_lines)
    {
        ConnState& c = conn_state(ev.conn);
        bool hit = cached(ev.conn);
        if (!hit && c.line < 0 && c.parked == 0 && !allowed_lines.empty()) {
            steer_miss(rec, ev, op, pin_time, allowed_lines);
            return;
        }
        if (rec.outcome == OUT_PARKED) {
            const LineState& flag = lines[c.line < 0 ? 0 : c.line];
            bool lagging = hit && c.parked == 0 &&
                           (recent(c.parked_cleared, rec.edge) || flag.behind || recent(flag.behind_changed, rec.edge) ||
                            finishing_pending(c));
            if (hit && c.parked == 0 && !lagging)
                error(rec.edge, int(ev.conn), "link %u PSN %u parked although line %d is cached with nothing parked",
                      rec.link, ev.psn, c.line);
            park(rec, op, pin_time);
            return;
        }
        if (!hit || c.parked > 0) {
            error(rec.edge, int(ev.conn), "link %u PSN %u %s although the connection %s", rec.link, ev.psn,
                  outcome_name(rec.outcome), hit ? "has parked entries" : "is not cached");
            park(rec, op, pin_time);
            return;
        }
        LineState& line = lines[c.line];
        if (rec.outcome == OUT_DISPATCHED && rec.line != unsigned(c.line))
            error(rec.edge, int(ev.conn), "link %u reported line %u, connection holds line %d", rec.link, rec.line,
                  c.line);
        check_edge_used(rec, line);
        unsigned expected = classify_window(rec.edge_used, ev.psn);
        if (rec.outcome != expected)
            error(rec.edge, int(ev.conn), "link %u PSN %u against edge %u: %s, expected %s", rec.link, ev.psn,
                  rec.edge_used, outcome_name(rec.outcome), outcome_name(expected));
        op.line = unsigned(c.line);
        follow_outcome(rec, op, pin_time);
    }

    void follow_outcome(const SteerRecord& rec, const BankOp& op, uint64_t pin_time)
    {
        switch (rec.outcome) {
        case OUT_DISPATCHED: dispatch(rec, op, pin_time); break;
        case OUT_BEHIND:
            stats.behind++;
            hand_back(rec.edge, op, "dropped behind the edge");
            break;
        case OUT_PROTOCOL:
            stats.protocol++;
            hand_back(rec.edge, op, "dropped as a protocol error");
            break;
        default: park(rec, op, pin_time); break;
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
            if (line_free(i)) free_lines.push_back(i);

        for (const SteerRecord& rec : steers) {
            std::vector<unsigned> allowed;
            for (unsigned line : free_lines)
                if (line_free(line)) allowed.push_back(line);
            process_steer(rec, allowed);
        }
    }

    // HANDLE TAKES AND RELEASES
    void process_take(const TakeRecord& rec)
    {
        stats.takes++;
        if (rec.ring >= kLinks || rec.lane > kLinks) {
            error(rec.edge, int(rec.conn), "take of ring %u by lane %u is out of range", rec.ring, rec.lane);
            return;
        }
        Ring& r = rings[rec.ring];
        unsigned head = unsigned(r.taken % kHandles);
        unsigned free_room = room(r);
        Entry& e = r.entries[head];
        if (rec.handle != head)
            error(rec.edge, int(rec.conn), "ring %u took handle %u, its head is %u", rec.ring, rec.handle, head);
        if (free_room == 0 || (e.seq != ~uint64_t(0) && (e.live || e.applied)))
            error(rec.edge, int(rec.conn), "ring %u took handle %u while it was live (room %u)", rec.ring, head,
                  free_room);
        else if (!rec.rewind && free_room + 2 < kRoomSend)
            error(rec.edge, int(rec.conn), "ring %u took handle %u for a send with %u free, below the send reserve",
                  rec.ring, head, free_room);
        if (rec.rewind != (rec.lane == kLinks) || (!rec.rewind && rec.lane != rec.ring))
            error(rec.edge, int(rec.conn), "ring %u take by lane %u with rewind flag %d", rec.ring, rec.lane,
                  int(rec.rewind));
        if (e.live) r.live_count--;
        e = Entry();
        e.live = e.applied = true;
        e.rewind = rec.rewind;
        e.conn = static_cast<uint16_t>(rec.conn & 0x3FF);
        e.slot = static_cast<uint16_t>(rec.slot & 0x7FF);
        e.path = static_cast<uint8_t>(rec.path & 15);
        e.seq = r.taken;
        e.take_tick = age_ticks;
        r.taken++;
        r.live_count++;
        if (!rec.rewind) r.send_take_edge = rec.edge;
        lane_takes[rec.lane].push_back(rec);

        // path_send pulses when the lane takes the send, edges before its steering record
        if (!rec.rewind && path_records) {
            sends_owed[rec.edge + 1] |= uint64_t(1) << (rec.ring * 16 + (rec.path & 15));
        } else if (!rec.rewind) {
            PathState& path = paths[rec.ring * 16 + (rec.path & 15)];
            if (!path.sent) path.last_ack = age_ticks;
            path.sent = true;
        }
    }

    // PATH PULSES
    // A pulse restarts the silence count on an ACK, or on a send to a path with no send since its
    // last ACK. A send and an ACK of one path in one cycle leave the path with a send.
    void process_path(const PathRecord& rec)
    {
        path_records = true;
        for (unsigned n = 0; n < 64; n++) {
            bool send = (rec.sends >> n) & 1, ack = (rec.acks >> n) & 1;
            if (!send && !ack) continue;
            PathState& p = paths[n];
            if (ack || !p.sent) p.last_ack = age_ticks;
            if (ack) p.reported = false;
            p.sent = send || (p.sent && !ack);
        }
        check_sends_owed(rec.edge, rec.sends);
    }

    // Every send take pulses path_send of its path one edge later. The take names the path within
    // the plane only, and a send with bit 42 that steering takes as an ordinary send may carry a path
    // of another plane than its ring, so a pulse of the same path on any plane counts.
    void check_sends_owed(uint64_t edge, uint64_t sends)
    {
        while (!sends_owed.empty() && sends_owed.begin()->first <= edge) {
            auto it = sends_owed.begin();
            uint64_t seen = it->first == edge ? sends : 0;
            seen |= seen >> 32;
            seen |= seen >> 16;
            seen &= 0xFFFF;
            seen |= seen << 16;
            seen |= seen << 32;
            uint64_t missing = it->second & ~seen;
            for (unsigned n = 0; n < 64; n++)
                if ((missing >> n) & 1)
                    error(it->first, -1, "send take of path %u with no path_send pulse at this edge", n);
            sends_owed.erase(it);
        }
    }

    void process_release(const ReleaseRecord& rec)
    {
        if (rec.ring >= kLinks || rec.handle >= kHandles) {
            error(rec.edge, -1, "release of ring %u handle %u is out of range", rec.ring, rec.handle);
            return;
        }
        Entry& e = rings[rec.ring].entries[rec.handle];
        if (!e.owed) {
            error(rec.edge, int(e.conn), "ring %u handle %u released by the manager, but no commit or hand-back "
                  "released it", rec.ring, rec.handle);
            return;
        }
        e.owed = false;
        e.applied = false;
        e.applied_edge = rec.edge;
    }

    // CANDIDATES AND WALKS
    // Handles the manager passed over must have been done when it read them; the commit view
    // releases no later than the manager, so a live take there is a skipped one.
    bool skipped_live(Ring& r, uint64_t from, uint64_t to, bool silence, unsigned path, uint64_t* found)
    {
        for (uint64_t s = from; s < to; s++) {
            if (!seq_live(r, s)) continue;
            const Entry& e = r.entries[s % kHandles];
            if (silence && (e.rewind || e.path != path)) continue;
            *found = s;
            return true;
        }
        return false;
    }

    uint64_t walk_end(Ring& r, unsigned head, uint64_t edge, unsigned ring)
    {
        uint64_t back = (r.taken - head) % kHandles;
        uint64_t before = (r.taken - r.head_before);
        if (back > before) {
            error(edge, -1, "ring %u walk recorded head %u, the head is %u", ring, head, unsigned(r.taken % kHandles));
            return r.taken;
        }
        return r.taken - back;
    }

    void process_walk(const WalkRecord& rec)
    {
        if (rec.ring >= kLinks) {
            error(rec.edge, -1, "walk of ring %u", rec.ring);
            return;
        }
        Ring& r = rings[rec.ring];
        normalize(r);
        uint64_t end = walk_end(r, rec.head, rec.edge, rec.ring);
        if (rec.kind == WALK_LOST) {
            if (link_live(rec.ring, rec.edge) && (link_up >> rec.ring) & 1)
                error(rec.edge, -1, "lost-link walk of ring %u while link %u is live", rec.ring, rec.ring);
            check_drained(rec);
            r.lost = Walk{true, end, r.applied_tail, rec.edge};
            lost_planes[rec.ring].walked = true;
            return;
        }
        unsigned path = rec.path & 63;
        PathState& p = paths[path];
        if (path_plane(path) != rec.ring)
            error(rec.edge, -1, "silence walk of path %u in ring %u", path, rec.ring);
        if (!p.sent || age_ticks - p.last_ack <= config.path_silence)
            error(rec.edge, -1, "silence walk of path %u, %s %" PRIu64 " ticks after its last ACK", path,
                  p.sent ? "sent to" : "with no send since its last ACK,", age_ticks - p.last_ack);
        p.last_ack = age_ticks;
        p.reported = false;
        r.silence[path & 15] = Walk{true, end, r.applied_tail, rec.edge};
    }

    // R3-7: every receive FIFO drained to the mark before the walk starts.
    void check_drained(const WalkRecord& rec)
    {
        if (!config.track_sent || rec.mark_time == 0) return;
        for (unsigned link = 0; link < kLinks; link++)
            for (const SentEntry& s : sent[link].entries)
                if (s.state == 0 && s.time + config.rx_entry_time <= rec.mark_time) {
                    error(rec.edge, int(decode_event(s.event).conn),
                          "lost-link walk of ring %u before link %u event %016" PRIx64 " reached steering", rec.ring,
                          link, s.event);
                    return;
                }
    }

    void process_candidate(const CandidateRecord& rec)
    {
        if (rec.ring >= kLinks || rec.handle >= kHandles || rec.reason > RW_EARLY) {
            error(rec.edge, int(rec.conn), "candidate ring %u handle %u reason %u", rec.ring, rec.handle, rec.reason);
            return;
        }
        stats.candidates[rec.reason]++;
        Ring& r = rings[rec.ring];
        normalize(r);
        uint64_t seq = seq_of(r, rec.handle);
        Entry* e = seq == kNever ? nullptr : entry_of(r, seq);
        uint64_t read_at = rec.written ? std::min(rec.written, rec.edge) : rec.edge;
        bool readable = e && (e->applied || e->live || recent(e->released_edge, read_at));
        if (!readable) {
            error(rec.edge, int(rec.conn), "candidate ring %u handle %u (reason %u) is not live", rec.ring, rec.handle,
                  rec.reason);
            return;
        }
        if (e->conn != rec.conn || e->slot != rec.slot || rec.path != ((rec.ring << 4) | e->path))
            error(rec.edge, int(rec.conn), "candidate ring %u handle %u names conn %u slot %u path %u, entry holds "
                  "conn %u slot %u path %u", rec.ring, rec.handle, rec.conn, rec.slot, rec.path, e->conn, e->slot,
                  (rec.ring << 4) | e->path);
        if (rec.whole != (rec.reason == RW_PATH_SILENCE))
            error(rec.edge, int(rec.conn), "candidate reason %u with whole %d", rec.reason, int(rec.whole));
        uint64_t skipped = 0;

        switch (rec.reason) {
        case RW_TIMEOUT: {
            uint64_t age = age_ticks - e->take_tick;
            if (age <= config.handle_timeout)
                error(rec.edge, int(rec.conn), "timeout candidate ring %u handle %u aged only %" PRIu64 " ticks",
                      rec.ring, rec.handle, age);
            if (seq < r.timeout_next)
                error(rec.edge, int(rec.conn), "timeout candidate ring %u handle %u behind the walk pointer", rec.ring,
                      rec.handle);
            else if (skipped_live(r, std::max(r.timeout_next, r.tail_seq), seq, false, 0, &skipped))
                error(rec.edge, int(rec.conn), "timeout candidate ring %u handle %u passed live handle %u", rec.ring,
                      rec.handle, unsigned(skipped % kHandles));
            r.timeout_next = std::max(r.timeout_next, seq + 1);
            e->timed_out = true;
            break;
        }
        case RW_PATH_SILENCE: {
            Walk& w = r.silence[e->path];
            if (!w.open || seq >= w.end || seq < w.next || e->rewind) {
                error(rec.edge, int(rec.conn), "silence candidate ring %u handle %u outside a walk of path %u%s",
                      rec.ring, rec.handle, rec.path, e->rewind ? " (rewind-flagged)" : "");
                break;
            }
            if (skipped_live(r, std::max(w.next, r.tail_seq), seq, true, e->path, &skipped))
                error(rec.edge, int(rec.conn), "silence walk of path %u passed live handle %u", rec.path,
                      unsigned(skipped % kHandles));
            w.next = seq + 1;
            break;
        }
        case RW_LOST_LINK: {
            Walk& w = r.lost;
            if (!w.open || seq >= w.end || seq < w.next) {
                error(rec.edge, int(rec.conn), "lost-link candidate ring %u handle %u out of walk order or with no "
                      "loss", rec.ring, rec.handle);
                break;
            }
            if (skipped_live(r, std::max(w.next, r.tail_seq), seq, false, 0, &skipped))
                error(rec.edge, int(rec.conn), "lost-link walk of ring %u passed live handle %u", rec.ring,
                      unsigned(skipped % kHandles));
            w.next = seq + 1;
            break;
        }
        default: {
            // Early rewinds run while a send waits for room or while 192 positions or fewer are free.
            bool waiting_send = r.need_room || recent(r.need_room_changed, rec.edge);
            bool room_low = room(r) <= kHandles - kEarlyLimit + kEarlySlack;
            if (!waiting_send && !room_low)
                error(rec.edge, int(rec.conn), "early candidate of ring %u with %u free and no send waiting for room",
                      rec.ring, room(r));
            // The tail read may meet the release of its handle, after which the tail moves on.
            bool passed = seq < r.applied_tail && recent(e->released_edge, rec.edge);
            if (seq != r.applied_tail && seq != r.tail_seq && !passed)
                error(rec.edge, int(rec.conn), "early candidate ring %u handle %u is not the tail", rec.ring,
                      rec.handle);
            if (r.early_open)
                error(rec.edge, int(rec.conn), "early candidate of ring %u before the last one (handle %u) committed",
                      rec.ring, unsigned(r.early_seq % kHandles));
            r.early_open = true;
            r.early_seq = seq;
            stats.early_rewinds++;
            break;
        }
        }
        arbiter.push_back(Candidate{rec, seq});
    }

    // At the end every handle a walk had to cover is done, except those taken after it started.
    void close_walks(Ring& r)
    {
        normalize(r);
        uint64_t skipped = 0;
        if (r.lost.open && !skipped_live(r, r.tail_seq, r.lost.end, false, 0, &skipped)) r.lost.open = false;
        for (unsigned p = 0; p < 16; p++) {
            Walk& w = r.silence[p];
            if (w.open && !skipped_live(r, r.tail_seq, w.end, true, p, &skipped)) w.open = false;
        }
    }

    // REWIND LANE
    void ring_order(unsigned reason, unsigned plane, unsigned link, unsigned order[kLinks]) const
    {
        for (unsigned i = 0; i < kLinks; i++)
            order[i] = reason == RW_EARLY ? (plane + 1 + i) & 3 : (link + i) & 3;
    }

    void process_lane(const RewindLaneRecord& rec)
    {
        const BankOp& op = rec.op;
        stats.rewind_lane++;
        unsigned reason = kReasonBackstop;
        unsigned plane = op.old_ring & 3;
        ConnState& c = conn_state(op.conn);

        if (op.code == OPC_REWIND) {
            auto it = std::find_if(arbiter.begin(), arbiter.end(), [&](const Candidate& k) {
                return k.record.ring == op.old_ring && k.record.handle == op.old_handle;
            });
            if (it == arbiter.end()) {
                error(rec.edge, int(op.conn), "rewind of ring %u handle %u with no candidate", op.old_ring,
                      op.old_handle);
            } else {
                const CandidateRecord& k = it->record;
                for (auto earlier = arbiter.begin(); earlier != it; ++earlier)
                    if (earlier->record.ring == k.ring && earlier->record.reason == k.reason)
                        error(rec.edge, int(op.conn), "rewind of ring %u handle %u ahead of candidate %u of its "
                              "manager", k.ring, k.handle, earlier->record.handle);
                reason = k.reason;
                if (op.conn != k.conn || op.path != k.path || op.whole != k.whole || psn_slot(op.psn) != k.slot)
                    error(rec.edge, int(op.conn), "rewind op conn %u path %u whole %d PSN %u does not match its "
                          "candidate (conn %u slot %u path %u)", op.conn, op.path, int(op.whole), op.psn, k.conn,
                          k.slot, k.path);
                if (op.psn != window_psn(c.edge, k.slot) &&
                    !(recent(c.edge_changed, rec.edge) && op.psn == window_psn(c.previous_edge, k.slot)))
                    error(rec.edge, int(op.conn), "rewind PSN %u, edge %u gives %u", op.psn, c.edge,
                          window_psn(c.edge, k.slot));
                if (reason == RW_LOST_LINK) {
                    if (!link_live(op.link, rec.edge))
                        error(rec.edge, int(op.conn), "lost-link rewind carried by link %u, which is not live",
                              op.link);
                } else if (!link_rule_ok(k.ring, op.link, rec.edge)) {
                    error(rec.edge, int(op.conn), "rewind of plane %u carried by link %u, link rule gives %d",
                          k.ring, op.link, first_up(k.ring, link_up));
                }
                arbiter.erase(it);
            }
        } else if (op.code == OPC_CHECK && rec.lost) {
            plane = op.link;
            reason = kReasonLostReport;
            lost_check(rec);
        } else if (op.code == OPC_CHECK) {
            plane = op.link;
            // A check of the edge before a recent move is judged against that edge and its timer,
            // because the walker read the edge a few cycles before the move.
            bool current = op.psn == c.edge;
            uint32_t named = current ? c.edge : c.previous_edge;
            uint64_t still = current ? c.edge_move_age : c.previous_move_age;
            // The cache controller records a send for the SRAM when the drain decides on it, before
            // its read-modify-write commits, so a send the drain has taken counts as reported.
            bool ahead = (c.has_highest && psn_distance(named, c.highest_sent) < (1u << 23)) ||
                         std::any_of(drained.begin(), drained.end(), [&](const ParkedEntry& p) {
                             return p.conn == (op.conn & 0x3FF) && (p.op.code == OPC_SEND || p.op.code == OPC_RESEND) &&
                                    psn_distance(named, p.op.psn) < (1u << 23);
                         });
            if (!edge_matches(c, op.psn, rec.edge))
                error(rec.edge, int(op.conn), "backstop of PSN %u, the edge is %u", op.psn, c.edge);
            else if (!ahead)
                error(rec.edge, int(op.conn), "backstop of PSN %u, but nothing at or beyond it was reported sent",
                      op.psn);
            else if (age_ticks - still <= config.trail_timeout)
                error(rec.edge, int(op.conn), "backstop of PSN %u after %" PRIu64 " ticks with the edge unchanged",
                      op.psn, age_ticks - still);
            // The walker read the link with the context, some cycles before the take.
            bool stale = recent(c.update_link_changed, rec.edge) && link_rule_ok(c.previous_update_link, op.link, rec.edge);
            if (!link_rule_ok(c.last_update_link, op.link, rec.edge) && !stale)
                error(rec.edge, int(op.conn), "backstop carried by link %u, link rule from link %u gives %d", op.link,
                      c.last_update_link, first_up(c.last_update_link, link_up));
            // The arbiter's take restarts the timer. An age tick between that take and this record
            // is not counted, and the move that made a check stale restarted it already.
            if (current) {
                bool tick_since = rec.issue_edge != 0 && age_ticks != 0 && age_tick_edge >= rec.issue_edge;
                c.backstop_reported = true;
                c.edge_move_age = age_ticks - (tick_since ? 1 : 0);
            }
        } else {
            error(rec.edge, int(op.conn), "rewind lane took operation %u", op.code);
            return;
        }

        // pacing: the arbiter's own issues hold at most issue_credits of a link's credits, and
        // replays of parked rewinds take the rest
        unsigned link = op.link & 3;
        if (issued[link] >= config.issue_credits)
            error(rec.edge, int(op.conn), "rewind issued on link %u with %u issued rewinds in flight", link,
                  issued[link]);
        issued[link]++;
        in_flight[link]++;

        // new handle
        std::deque<TakeRecord>& takes = lane_takes[kLinks];
        if (takes.empty() || takes.front().edge != rec.edge) {
            error(rec.edge, int(op.conn), "rewind lane took no handle for PSN %u", op.psn);
        } else {
            TakeRecord take = takes.front();
            takes.pop_front();
            if (take.ring != op.ring || take.handle != op.handle || take.conn != op.conn ||
                take.slot != psn_slot(op.psn))
                error(rec.edge, int(op.conn), "rewind op ring %u handle %u, the take was ring %u handle %u", op.ring,
                      op.handle, take.ring, take.handle);
            unsigned order[kLinks];
            ring_order(reason, plane, link, order);
            for (unsigned i = 0; i < kLinks && order[i] != take.ring; i++) {
                Ring& skipped = rings[order[i]];
                bool full = room(skipped) < kRoomRewind || skipped.room_before < kRoomRewind;
                if (!full && skipped.send_take_edge != rec.edge && !skipped.send_held)
                    error(rec.edge, int(op.conn), "rewind took ring %u before ring %u, which had room %u", take.ring,
                          order[i], room(skipped));
            }
        }

        // bank, miss buffer or the cache controller's rewind port
        unsigned expected = cached(op.conn) ? (c.parked ? LANE_PARKED : LANE_BANK)
                                            : (c.parked ? LANE_PARKED : LANE_DIRECT);
        bool lagging = c.parked == 0 && (recent(c.parked_cleared, rec.edge) || finishing_pending(c));
        // a park in the edge of the handle take comes after the take
        bool same_edge = c.parked != 0 && c.last_park_edge == rec.edge && c.parked == c.parks_at_last_edge;
        // the lane looks the connection up a few edges before the take
        bool inserted = cached(op.conn) && c.parked == 0 && lines[unsigned(c.line)].inserted_edge != 0 &&
                        recent(lines[unsigned(c.line)].inserted_edge, rec.edge);
        if (rec.target != expected && !(lagging && rec.target == LANE_PARKED) &&
            !(same_edge && rec.target == (cached(op.conn) ? LANE_BANK : LANE_DIRECT)) &&
            !(inserted && rec.target == LANE_DIRECT))
            error(rec.edge, int(op.conn), "rewind of PSN %u to target %u, expected %u (%s, %u parked), last park at edge %" PRIu64,
                  op.psn, rec.target, expected, cached(op.conn) ? "cached" : "uncached", c.parked, c.last_park_edge);
        if (rec.target == LANE_PARKED) {
            // a parked rewind gives its credit back at once
            stats.rewinds_parked++;
            return_credit(rec.edge, link, int(op.conn));
            park_entry(rec.edge, op, link, 0, kNoTime, reason, rec.queue_edge ? rec.queue_edge : rec.edge);
            if (++parked_rewinds > kParkedRewinds)
                error(rec.edge, int(op.conn), "%u rewinds parked, more than %u", parked_rewinds, kParkedRewinds);
            return;
        }
        if (rec.target == LANE_DIRECT) {
            stats.rewinds_direct++;
            direct.push_back(ParkedEntry{op, link, 0, op.conn, rec.edge, kNoTime, reason, true});
            return;
        }
        if (op.line != unsigned(c.line))
            error(rec.edge, int(op.conn), "rewind of PSN %u on line %u, the connection holds line %d", op.psn,
                  op.line, c.line);
        BankOp queued = op;
        queued.line = unsigned(c.line);
        Dispatch d{rec.queue_edge ? rec.queue_edge : rec.edge, queued, kNoTime, kLinks, reason};
        d.credit = true;
        bank_queue[psn_bank(op.psn)].push_back(d);
    }

    void return_credit(uint64_t edge, unsigned link, int conn, bool replayed = false)
    {
        if (in_flight[link & 3] == 0 || (!replayed && issued[link & 3] == 0)) {
            error(edge, conn, "credit of link %u returned with none in flight", link & 3);
            return;
        }
        in_flight[link & 3]--;
        if (!replayed) issued[link & 3]--;
    }

    // DRAIN
    bool moving(const ConnState& c) const { return c.evicting || c.filling; }

    // The drain replays entries of the connection leaving a line into the line until it starts to
    // hold them, which is no later than 16 edges before the line's first FILL or EVICT.
    int leaving_line(unsigned conn) const
    {
        for (unsigned i = 0; i < kLines; i++)
            if (lines[i].moving && !lines[i].fill_started && lines[i].old_conn == int(conn & 0x3FF)) return int(i);
        return -1;
    }

    static bool same_op(const BankOp& a, const BankOp& b)
    {
        BankOp x = a, y = b;
        x.line = y.line = 0;
        x.replay = y.replay = false;
        return x == y;
    }

    // A rewind of the direct port is applied in the SRAM, or replayed into its bank if the
    // connection has been given a line since steering sent it there.
    void process_direct(const DrainRecord& rec)
    {
        auto it = std::find_if(direct.begin(), direct.end(), [](const ParkedEntry& p) { return p.action == kUndecided; });
        if (it == direct.end() || !same_op(it->op, rec.op)) {
            error(rec.edge, int(rec.op.conn), "drain took op %u PSN %u from the direct port, the oldest there is %s",
                  rec.op.code, rec.op.psn, it == direct.end() ? "none" : "another");
            return;
        }
        ConnState& c = conn_state(it->conn);
        int leaving = leaving_line(it->conn);
        if (moving(c) && leaving < 0)
            error(rec.edge, int(it->conn), "direct rewind of PSN %u taken while the connection's words are moved",
                  it->op.psn);
        bool hit = cached(it->conn) || leaving >= 0;
        unsigned expected = hit ? DRAIN_REPLAY : DRAIN_SRAM;
        if (rec.action != expected)
            error(rec.edge, int(it->conn), "direct rewind of PSN %u (%s): action %u, expected %u", it->op.psn,
                  hit ? "cached" : "uncached", rec.action, expected);
        it->action = rec.action;
        if (hit) it->op.line = unsigned(leaving >= 0 ? leaving : c.line);
    }

    void process_drain(const DrainRecord& rec)
    {
        if (rec.direct) {
            process_direct(rec);
            return;
        }
        if (miss.empty()) {
            error(rec.edge, int(rec.op.conn), "drain of an empty miss buffer");
            return;
        }
        ParkedEntry head = miss.front();
        if (!same_op(head.op, rec.op)) {
            error(rec.edge, int(rec.op.conn), "drain took op %u PSN %u, the head is conn %u op %u PSN %u", rec.op.code,
                  rec.op.psn, head.conn, head.op.code, head.op.psn);
            return;
        }
        miss.pop_front();
        stats.drained[rec.action & 3]++;
        if (head.op.code > OPC_ACK && parked_rewinds) parked_rewinds--;
        ConnState& c = conn_state(head.conn);
        head.seq = ++drain_seq;
        c.last_drain_seq = head.seq;
        if (--c.parked == 0) {
            c.parked_cleared = rec.edge;
            finishing.push_back(head.conn & 0x3FF);
        }
        int leaving = leaving_line(head.conn);
        if (moving(c) && leaving < 0)
            error(rec.edge, int(head.conn), "drain of PSN %u while the connection's words are moved", head.op.psn);

        bool is_event = head.op.code <= OPC_ACK;
        bool hit = cached(head.conn) || leaving >= 0;
        unsigned expected = DRAIN_SRAM;
        if (is_event) {
            unsigned window = classify_window(c.edge, head.op.psn);
            expected = window == OUT_BEHIND ? DRAIN_BEHIND : window == OUT_PROTOCOL ? DRAIN_PROTOCOL
                                                                                     : hit ? DRAIN_REPLAY : DRAIN_SRAM;
        } else if (hit) {
            expected = DRAIN_REPLAY;
        }
        if (rec.action != expected)
            error(rec.edge, int(head.conn), "drain of %s PSN %u (edge %u, %s): action %u, expected %u",
                  is_event ? "event" : "rewind", head.op.psn, c.edge, hit ? "cached" : "uncached", rec.action,
                  expected);
        if (rec.action == DRAIN_BEHIND || rec.action == DRAIN_PROTOCOL) {
            if (rec.action == DRAIN_BEHIND) stats.behind++;
            else stats.protocol++;
            if (is_event)
                hand_back(rec.edge, head.op, "dropped by the drain");
            else
                error(rec.edge, int(head.conn), "drain dropped a rewind of PSN %u", head.op.psn);
            return;
        }
        if (rec.action == DRAIN_REPLAY) head.op.line = !hit ? 0 : unsigned(leaving >= 0 ? leaving : c.line);
        head.op.replay = true;
        if (!is_event) {
            // the drain takes a credit of the carrying link again before it replays a parked rewind
            head.credit = true;
            head.replayed = true;
            in_flight[head.link & 3]++;
        }
        drained.push_back(head);
    }

    // CACHE MAP, EVICT AND FILL
    void process_map(const MapRecord& rec)
    {
        if (rec.line >= kLines) {
            error(rec.edge, int(rec.conn), "map change of line %u", rec.line);
            return;
        }
        LineState& line = lines[rec.line];
        if (!rec.insert) {
            if (!line.valid) {
                error(rec.edge, -1, "map removal of line %u, which holds no connection", rec.line);
                return;
            }
            unsigned conn = line.conn;
            if (demands.empty())
                error(rec.edge, int(conn), "line %u evicted with no fill demand", rec.line);
            if (ticks - line.last_use_tick <= config.evict_idle)
                error(rec.edge, int(conn), "line %u evicted after %" PRIu64 " ticks idle", rec.line,
                      ticks - line.last_use_tick);
            // The RTL's idle count stops at 256, so older lines are equal to it.
            auto idle = [&](const LineState& l) { return std::min<uint64_t>(ticks - l.last_use_tick, 256); };
            for (unsigned i = 0; i < kLines; i++)
                if (i != rec.line && lines[i].valid && idle(lines[i]) > idle(line)) {
                    error(rec.edge, int(conn), "line %u evicted, but line %u was used less recently", rec.line, i);
                    break;
                }
            ConnState& c = conn_state(conn);
            c.line = -1;
            c.evicting = true;
            line.valid = false;
            line.removed = true;
            line.moving = true;
            line.old_conn = int(conn);
            line.new_conn = -1;
            line.holder.assign(kWindow, HOLD_OLD);
            line.filled = 0;
            stats.evictions++;
            eviction_since_xoff = true;
            return;
        }

        if (!line.moving || line.filled != kWindow || line.new_conn != int(rec.conn)) {
            error(rec.edge, int(rec.conn), "line %u inserted with %u of %u slots filled for conn %d", rec.line,
                  line.filled, kWindow, line.new_conn);
            if (!line.moving) return;
        }
        ConnState& d = conn_state(rec.conn);
        if (rec.edge_psn != d.edge)
            error(rec.edge, int(rec.conn), "line %u inserted with edge %u, the context holds %u", rec.line,
                  rec.edge_psn, d.edge);
        if (line.old_conn >= 0) {
            conn_state(unsigned(line.old_conn)).evicting = false;
            conn_state(unsigned(line.old_conn)).move_end_age = age_ticks;
        }
        d.filling = false;
        d.move_end_age = age_ticks;
        d.demand = false;
        auto it = std::find(demands.begin(), demands.end(), rec.conn & 0x3FF);
        if (it != demands.end()) demands.erase(it);
        allocate(rec.edge, rec.line, rec.conn & 0x3FF);
        lines[rec.line].removed = true;
        lines[rec.line].inserted_edge = rec.edge;
        stats.fills++;
    }

    uint32_t line_word(const LineState& line, unsigned slot) const
    {
        if (!line.moving) return line.valid ? (conns[line.conn].slots.empty() ? 0 : conns[line.conn].slots[slot]) : 0;
        switch (line.holder[slot]) {
        case HOLD_OLD:
            return line.old_conn < 0 || conns[line.old_conn].slots.empty() ? 0 : conns[line.old_conn].slots[slot];
        case HOLD_NEW:
            return line.new_conn < 0 || conns[line.new_conn].slots.empty() ? 0 : conns[line.new_conn].slots[slot];
        default: return 0;
        }
    }

    // The scan has swept every commit of the old connection into its context. No SRAM
    // read-modify-write of either connection is in flight.
    void start_moving(const CommitRecord& rec, LineState& line)
    {
        line.fill_started = true;
        if (line.old_conn >= 0) {
            unsigned c = unsigned(line.old_conn);
            if (lines[rec.op.line].reads || first_unacked(c) != conns[c].edge)
                error(rec.edge, int(c), "line %u moved before the scan swept it (edge %u, first unacked %u)",
                      rec.op.line, conns[c].edge, first_unacked(c));
        }
        for (const std::deque<ParkedEntry>* list : {&drained, &direct})
            for (const ParkedEntry& p : *list)
                if ((int(p.conn) == line.old_conn || (rec.op.code == OPC_FILL && p.conn == rec.op.conn)) &&
                    (list == &direct ? p.action == DRAIN_SRAM : !cached(p.conn))) {
                    error(rec.edge, int(p.conn), "line %u moved while PSN %u is in the SRAM path", rec.op.line,
                          p.op.psn);
                    return;
                }
    }

    // FILL, EVICT and CLEAR come through a bank's aux port while the line is out of the map.
    void process_aux(const CommitRecord& rec)
    {
        const BankOp& op = rec.op;
        unsigned slot = psn_slot(op.psn);
        if (rec.bank >= kBanks || op.line >= kLines) {
            error(rec.edge, int(op.conn), "operation %u in bank %u line %u", op.code, rec.bank, op.line);
            return;
        }
        LineState& line = lines[op.line];
        bool unc = rec.ecc == ECC_UNCORRECTABLE;
        uint32_t old_word = line_word(line, slot);
        SlotResult result = decide_in_bank(rec.bank, unpack_slot(old_word), op, unc);
        stats.decisions[result.decision]++;
        if (rec.decision != result.decision)
            error(rec.edge, int(op.conn), "op %u slot %u decision %s, model %s", op.code, slot,
                  decision_name(rec.decision), decision_name(result.decision));
        if (result.decision == DEC_IGNORED) return;
        if (!line.moving) {
            error(rec.edge, int(op.conn), "op %u on line %u, which is still in the map", op.code, op.line);
            return;
        }
        if (!line.fill_started) start_moving(rec, line);
        if (unc)
            stats.ecc_uncorrectable++;
        else if (rec.old_data != old_word)
            error(rec.edge, int(op.conn), "op %u line %u slot %u returned %07x, model %07x", op.code, op.line, slot,
                  rec.old_data, old_word);
        if (rec.ecc == ECC_CORRECTED) stats.ecc_corrected++;
        uint32_t expected_new = pack_slot(result.next);
        if (rec.new_data != expected_new)
            error(rec.edge, int(op.conn), "op %u line %u slot %u new word %07x, model %07x", op.code, op.line, slot,
                  rec.new_data, expected_new);

        // the old word goes to its connection's SRAM table; an unreadable one is rebuilt
        if (line.holder[slot] == HOLD_OLD && line.old_conn >= 0 && unc) {
            unsigned c = unsigned(line.old_conn);
            write_slot(c, window_psn(conns[c].edge, slot), rebuilt_slot(window_psn(conns[c].edge, slot)));
            stats.rebuilt++;
        }

        if (op.code == OPC_FILL) {
            if (line.new_conn < 0) {
                line.new_conn = int(op.conn);
                ConnState& d = conn_state(op.conn);
                d.filling = true;
                if (demands.empty() || demands.front() != op.conn)
                    error(rec.edge, int(op.conn), "fill of line %u ahead of conn %d, the oldest demand", op.line,
                          demands.empty() ? -1 : int(demands.front()));
                if (cached(op.conn) || d.line >= 0)
                    error(rec.edge, int(op.conn), "fill of a connection that is cached");
            } else if (line.new_conn != int(op.conn)) {
                error(rec.edge, int(op.conn), "fill of line %u mixes conn %d and conn %u", op.line, line.new_conn,
                      op.conn);
                return;
            }
            ConnState& d = conn_state(op.conn);
            if (op.psn != window_psn(d.edge, slot))
                error(rec.edge, int(op.conn), "fill of slot %u with PSN %u, window PSN is %u", slot, op.psn,
                      window_psn(d.edge, slot));
            if (line.holder[slot] == HOLD_NEW) {
                error(rec.edge, int(op.conn), "fill of line %u slot %u twice", op.line, slot);
                return;
            }
            uint32_t sram_word = d.slots.empty() ? 0 : d.slots[slot];
            if (op.whole) {
                stats.rebuilt++;
            } else if (op.fill_data() != sram_word) {
                error(rec.edge, int(op.conn), "fill of slot %u carries %07x, the SRAM word is %07x", slot,
                      op.fill_data(), sram_word);
            }
            write_slot(op.conn, op.psn, result.next);
            line.holder[slot] = HOLD_NEW;
            line.filled++;
            return;
        }
        line.holder[slot] = HOLD_ZERO;
    }

    // BANK AND SRAM-PATH COMMITS
    bool take_dispatch(const CommitRecord& rec, Dispatch* out)
    {
        const BankOp& op = rec.op;
        std::deque<Dispatch>& queue = bank_queue[rec.bank & 3];
        size_t found = queue.size();
        for (size_t i = 0; i < queue.size(); i++) {
            const BankOp& d = queue[i].op;
            if (d.conn == op.conn && d.psn == op.psn && d.code == op.code && d.path == op.path &&
                d.link == op.link && d.line == op.line &&
                (op.code <= OPC_ACK || (d.old_handle == op.old_handle && d.old_ring == op.old_ring))) {
                found = i;
                break;
            }
        }
        if (found == queue.size()) {
            error(rec.edge, int(op.conn), "bank %u committed %s PSN %u from link %u that steering never dispatched",
                  rec.bank, op.code == OPC_ACK ? "ACK" : op.code <= OPC_RESEND ? "send" : "rewind", op.psn, op.link);
            return false;
        }
        const Dispatch& d = queue[found];
        for (size_t j = 0; j < found; j++) {
            const Dispatch& earlier = queue[j];
            if (earlier.lane == d.lane && (d.lane < kLinks || contract()))
                error(rec.edge, int(op.conn), "bank %u committed %s %u PSN %u ahead of PSN %u", rec.bank,
                      d.lane < kLinks ? "link" : "lane", d.lane < kLinks ? op.link : d.lane, op.psn,
                      earlier.op.psn);
            // A rewind enters its bank queue only in a cycle in which no event lane asks for it, so
            // it may pass events of its slot that were steered earlier but had not reached the queue.
            else if (earlier.op.conn == op.conn && psn_slot(earlier.op.psn) == psn_slot(op.psn) &&
                     earlier.steer_edge < d.steer_edge && !(d.lane == kLinks && earlier.lane < kLinks))
                error(rec.edge, int(op.conn), "slot of PSN %u committed out of dispatch order", op.psn);
        }
        if (op.code != OPC_ACK && (op.ring != d.op.ring || op.handle != d.op.handle))
            error(rec.edge, int(op.conn), "PSN %u stamped ring %u handle %u, expected ring %u handle %u", op.psn,
                  op.ring, op.handle, d.op.ring, d.op.handle);
        *out = d;
        queue.erase(queue.begin() + long(found));
        return true;
    }

    // Steering's parked-behind flag follows mb_read_index, the entries the drain has finished in
    // the order it took them, and an entry finishes when a bank takes its replay or its SRAM
    // read-modify-write commits, which can be long after its pop. A connection whose last entry
    // has been taken may therefore still see its events parked until every entry taken up to its
    // last one has finished, and for the record lag after that.
    bool finishing_pending(const ConnState& c) const
    {
        return c.parked == 0 && c.last_drain_seq != 0 &&
               std::any_of(drained.begin(), drained.end(),
                           [&](const ParkedEntry& p) { return p.seq != 0 && p.seq <= c.last_drain_seq; });
    }

    void settle_finishing(uint64_t edge)
    {
        for (size_t i = 0; i < finishing.size();) {
            ConnState& c = conns[finishing[i]];
            if (finishing_pending(c)) {
                i++;
                continue;
            }
            if (c.parked == 0) c.parked_cleared = std::max(c.parked_cleared, edge);
            finishing[i] = finishing.back();
            finishing.pop_back();
        }
    }

    bool take_drained(const CommitRecord& rec, Dispatch* out)
    {
        const BankOp& op = rec.op;
        std::deque<ParkedEntry>& list = op.replay ? drained : direct;
        unsigned path = rec.bank == kBanks ? DRAIN_SRAM : DRAIN_REPLAY;
        auto it = std::find_if(list.begin(), list.end(), [&](const ParkedEntry& p) {
            return same_op(p.op, op) && (op.replay || p.action == path);
        });
        if (it == list.end()) {
            error(rec.edge, int(op.conn), "%s committed op %u PSN %u that %s", rec.bank == kBanks ? "SRAM path" : "replay",
                  op.code, op.psn, op.replay ? "the drain never took" : "the drain never took from the direct port");
            return false;
        }
        for (auto earlier = list.begin(); earlier != it; ++earlier)
            if (earlier->conn == op.conn && psn_slot(earlier->op.psn) == psn_slot(op.psn))
                error(rec.edge, int(op.conn), "slot of PSN %u committed ahead of an earlier entry", op.psn);
        *out = Dispatch{it->park_edge, it->op, kNoTime, it->link, it->reason};
        out->credit = it->credit;
        out->replayed = it->replayed;
        list.erase(it);
        return true;
    }

    void process_commit(const CommitRecord& rec)
    {
        const BankOp& op = rec.op;
        stats.commits++;
        if (!contract() && op.code > OPC_ACK) {
            error(rec.edge, int(op.conn), "bank %u committed operation %u, which is not built", rec.bank, op.code);
            return;
        }
        if (contract() && op.code >= OPC_FILL) {
            process_aux(rec);
            return;
        }
        bool sram = rec.bank == kBanks;
        if (rec.bank > kBanks || (sram && !contract())) {
            error(rec.edge, int(op.conn), "commit from bank %u", rec.bank);
            return;
        }
        if (!sram && rec.bank != psn_bank(op.psn))
            error(rec.edge, int(op.conn), "PSN %u committed in bank %u", op.psn, rec.bank);
        // An op that was in a bank queue at the map removal commits on the line before its words move.
        bool leaving = !sram && op.line < kLines && lines[op.line].moving && !lines[op.line].fill_started &&
                       lines[op.line].old_conn == int(op.conn);
        if (!sram && !leaving && (op.line >= kLines || !lines[op.line].valid || lines[op.line].conn != op.conn))
            error(rec.edge, int(op.conn), "bank %u commit on line %u, which does not hold the connection", rec.bank,
                  op.line);
        if (sram && (cached(op.conn) || moving(conns[op.conn])))
            error(rec.edge, int(op.conn), "SRAM path commit of PSN %u while the connection is %s", op.psn,
                  cached(op.conn) ? "cached" : "being moved");

        Dispatch d{0, op, kNoTime, 0, 0};
        if (contract() && op.replay && !sram && op.line < kLines) lines[op.line].last_use_tick = ticks;
        bool redirected = contract() && !sram && op.code > OPC_ACK &&
                          std::any_of(direct.begin(), direct.end(), [&](const ParkedEntry& p) {
                              return p.action == DRAIN_REPLAY && same_op(p.op, op);
                          });
        bool matched = contract() && (op.replay || sram || redirected) ? take_drained(rec, &d) : take_dispatch(rec, &d);
        if (matched && (op.replay || sram)) settle_finishing(rec.edge);
        if (matched && d.reason == RW_EARLY && op.code == OPC_REWIND) rings[op.old_ring & 3].early_open = false;
        uint64_t pin_time = matched ? d.pin_time : kNoTime;

        // decision
        Slot old_slot = read_slot(op.conn, op.psn);
        bool unc = rec.ecc == ECC_UNCORRECTABLE;
        if (unc) {
            stats.ecc_uncorrectable++;
        } else {
            if (rec.ecc == ECC_CORRECTED) stats.ecc_corrected++;
            if (rec.old_data != pack_slot(old_slot))
                error(rec.edge, int(op.conn), "PSN %u old slot %07x, model %07x", op.psn, rec.old_data,
                      pack_slot(old_slot));
        }
        SlotResult result = sram ? decide(old_slot, op, unc) : decide_in_bank(rec.bank, old_slot, op, unc);
        stats.decisions[result.decision]++;
        if (result.anomaly) stats.anomalies++;
        if (rec.decision != result.decision)
            error(rec.edge, int(op.conn), "PSN %u decision %s, model %s", op.psn, decision_name(rec.decision),
                  decision_name(result.decision));
        Slot base = unc ? Slot() : old_slot;
        uint32_t expected_new = pack_slot(result.write ? result.next : base);
        if ((result.write || !unc) && rec.new_data != expected_new)
            error(rec.edge, int(op.conn), "PSN %u new slot %07x, model %07x", op.psn, rec.new_data, expected_new);
        if (result.decision == DEC_IGNORED) return;

        // apply
        ConnState& c = conn_state(op.conn);
        if (result.release)
            release(rec.edge, result.release_ring, result.release_handle, op.conn, op.psn,
                    decision_name(result.decision));
        if (contract() && (result.decision == DEC_LATE_SEND || result.decision == DEC_STALE_SEND))
            stats.hand_backs++;
        if (result.write) write_slot(op.conn, op.psn, result.next);
        if (result.decision == DEC_NEW || result.decision == DEC_RESENT) {
            if (!contract())
                make_live(rec.edge, op.ring, op.handle, op.conn, op.psn);
            else if (op.handle != kNoHandle && !handle_owned(op.ring, op.handle, op.conn, op.psn))
                error(rec.edge, int(op.conn), "PSN %u placed ring %u handle %u, which its take did not give it",
                      op.psn, op.ring, op.handle);
        }
        if (result.request) make_request(rec, d.reason, d.credit, d.replayed);
        if ((result.decision == DEC_REWIND_SKIP || result.decision == DEC_CHECK_LIVE) && d.credit)
            return_credit(rec.edge, op.link, int(op.conn), d.replayed);
        if (result.decision == DEC_REWIND_SKIP) orphan(rec, old_slot, unc);
        if (result.ack) {
            if (!sram && op.line < kLines) {
                LineState& line = lines[op.line];
                line.ack_seen = true;
                line.ack_link = op.link;
            }
            if (c.ack_time.empty()) c.ack_time.assign(kWindow, kNoTime);
            c.ack_time[psn_slot(op.psn)] = pin_time;
            if (c.ack_edge.empty()) c.ack_edge.assign(kWindow, 0);
            c.ack_edge[psn_slot(op.psn)] = rec.edge;
        }
        if (op.code == OPC_ACK && psn_distance(c.edge, op.psn) < kWindow) c.acked_psns.insert(op.psn);
        if (op.code == OPC_SEND || op.code == OPC_RESEND) {
            uint32_t ahead = psn_distance(c.highest_sent, op.psn);
            if (!c.has_highest || (ahead != 0 && ahead < (1u << 23))) c.highest_sent = op.psn;
            c.has_highest = true;
            c.known = true;
        }
        if (sram && op.code == OPC_ACK && op.psn == c.edge && !c.demand) {
            c.demand = true;
            demands.push_back(op.conn);
            demand_tick[op.conn] = ticks;
        }
        if (psn_slot(op.psn) == psn_slot(c.edge)) refresh_trail(op.conn);
    }

    // A skip that did not find (old ring, old handle) in the slot reports the old handle, and
    // its manager sets it done when it is still live and at least HANDLE_TIMEOUT old.
    void orphan(const CommitRecord& rec, const Slot& old_slot, bool unc)
    {
        const BankOp& op = rec.op;
        Slot s = unc ? Slot() : old_slot;
        bool held = s.state != ST_FREE && psn_epoch(op.psn) == s.epoch &&
                    (s.state == ST_OUTSTANDING || s.state == ST_REWOUND) && s.ring == (op.old_ring & 3) &&
                    s.handle == op.old_handle;
        if (held || op.old_handle >= kHandles) return;
        Ring& r = rings[op.old_ring & 3];
        Entry& e = r.entries[op.old_handle];
        if (!e.live || age_ticks - e.take_tick <= config.handle_timeout) return;
        stats.orphans++;
        release(rec.edge, op.old_ring & 3, op.old_handle, e.conn, e.slot, "orphan");
    }

    void make_request(const CommitRecord& rec, unsigned reason, bool credit, bool replayed)
    {
        const BankOp& op = rec.op;
        if (op.handle >= kHandles) {
            error(rec.edge, int(op.conn), "request for PSN %u with handle %u", op.psn, op.handle);
            return;
        }
        const Entry& e = rings[op.ring & 3].entries[op.handle];
        if (!e.live || !e.rewind || e.conn != op.conn || e.slot != psn_slot(op.psn))
            error(rec.edge, int(op.conn), "request for PSN %u names ring %u handle %u, which its rewind did not take",
                  op.psn, op.ring, op.handle);
        uint64_t payload = encode_payload(PL_REQUEST, op.conn, op.psn);
        requests.push_back(PendingRequest{next_request_id++, payload, op.conn, op.psn, op.ring & 3, op.handle,
                                          op.link & 3, false, 0, credit, replayed});
        stats.requests++;
        stats.rewinds++;
        stats.requests_per_link[op.link & 3]++;
        if (reason == RW_LOST_LINK) stats.last_lost_request_edge = rec.edge;
        if (reason == kReasonLostReport) stats.lost_requests++;
    }

    // SCAN
    // The scan sweeps a line that has left the map until its first FILL or EVICT, because the ops
    // of the leaving connection that steering or the drain sent it still commit there.
    LineState* scan_line(uint64_t edge, unsigned index, const char* what)
    {
        if (index < kLines && lines[index].valid) return &lines[index];
        if (index < kLines && lines[index].moving && lines[index].old_conn >= 0 && !lines[index].fill_started)
            return &lines[index];
        error(edge, -1, "%s of line %u, which is not allocated", what, index);
        return nullptr;
    }

    unsigned line_conn(const LineState& line) const { return line.valid ? line.conn : unsigned(line.old_conn); }

    void process_read(const ScanReadRecord& rec)
    {
        stats.scan_reads++;
        LineState* line = scan_line(rec.edge, rec.line, "scan read");
        if (!line) return;
        line->reads++;
        line->snapshot_first = first_unacked(line_conn(*line));
        line->snapshot_link_valid = line->ack_seen;
        line->snapshot_link = line->ack_link;
    }

    void process_sweep(const SweepRecord& rec)
    {
        stats.sweeps++;
        LineState* found = scan_line(rec.edge, rec.line, "sweep");
        if (!found) return;
        LineState& line = *found;
        unsigned conn = line_conn(line);
        ConnState& c = conn_state(conn);
        if (rec.old_edge != c.edge)
            error(rec.edge, int(conn), "sweep of line %u from edge %u, model edge %u", rec.line, rec.old_edge, c.edge);
        if (line.reads == 0) {
            error(rec.edge, int(conn), "sweep of line %u without a scan read", rec.line);
            line.snapshot_first = first_unacked(conn);
            line.snapshot_link_valid = line.ack_seen;
            line.snapshot_link = line.ack_link;
        }
        line.reads = 0;

        uint32_t old_edge = c.edge;
        uint32_t new_edge = line.snapshot_first;
        if (rec.new_edge != new_edge)
            error(rec.edge, int(conn), "sweep of line %u from %u ended at %u, model %u", rec.line, old_edge,
                  rec.new_edge, new_edge);
        if (new_edge == old_edge) return;
        if (line.snapshot_link_valid && rec.link != line.snapshot_link)
            error(rec.edge, int(conn), "sweep of line %u update on link %u, model link %u", rec.line, rec.link,
                  line.snapshot_link);
        unsigned link = line.snapshot_link_valid ? line.snapshot_link : rec.link;

        // independent of the slot table: every PSN passed must have had an ACK committed. The latency
        // bound does not apply when the ACK committed last, the one that let the edge pass, came from
        // the miss buffer with no time at the pins.
        uint64_t ack_time = kNoTime;
        uint64_t last_commit = 0;
        bool last_timed = true;
        for (uint32_t psn = old_edge; psn != new_edge; psn = psn_add(psn, 1)) {
            if (c.acked_psns.erase(psn) == 0)
                error(rec.edge, int(conn), "window passed PSN %u, which was never acknowledged", psn);
            if (!c.ack_time.empty()) {
                uint64_t t = c.ack_time[psn_slot(psn)];
                if (t != kNoTime && (ack_time == kNoTime || t > ack_time)) ack_time = t;
                if (c.ack_edge[psn_slot(psn)] >= last_commit) {
                    last_commit = c.ack_edge[psn_slot(psn)];
                    last_timed = t != kNoTime;
                }
            }
        }
        if (!last_timed) ack_time = kNoTime;

        set_edge(conn, new_edge, rec.edge);
        if (line.valid) line.published.push_back(Published{new_edge, rec.edge});
        updates.push_back(ExpectedUpdate{conn, new_edge, link, ack_time, false});
        stats.updates++;
        refresh_trail(conn);
    }

    // SCHEDULER AND PINS
    void sent_update(ConnState& c, uint64_t edge, unsigned link)
    {
        c.any_update = true;
        c.last_update_edge = edge;
        c.last_update_tick = ticks;
        if (link != c.last_update_link) {
            c.previous_update_link = c.last_update_link;
            c.update_link_changed = edge;
        }
        c.last_update_link = link;
        c.resend_owed = false;
    }

    void move_payload(const RouteRecord& rec, const Payload& p)
    {
        std::deque<StreamEntry>& from = streams[p.conn * kLinks + (unsigned(rec.moved_from) & 3)];
        auto it = std::find_if(from.begin(), from.end(), [&](const StreamEntry& e) { return e.payload == rec.payload; });
        if (it == from.end()) {
            error(rec.edge, int(p.conn), "payload type %u PSN %u moved off link %d, where none is queued", p.type,
                  p.psn, rec.moved_from);
            return;
        }
        if ((link_up >> (unsigned(rec.moved_from) & 3)) & 1)
            error(rec.edge, int(p.conn), "payload PSN %u moved off link %d, which is live", p.psn, rec.moved_from);
        StreamEntry entry = *it;
        from.erase(it);
        streams[p.conn * kLinks + (rec.chosen & 3)].push_back(entry);
        if (entry.request_id)
            for (PendingRequest& r : requests)
                if (r.id == entry.request_id) r.route_link = rec.chosen & 3;
        // A moved update is the connection's last update from now on, on its new link. It is newer
        // than any update lost with the old link's queues, so it settles a resend owed for them.
        if (p.type == PL_UPDATE) sent_update(conns[p.conn], rec.edge, rec.chosen & 3);
    }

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
        if (rec.moved_from >= 0) {
            move_payload(rec, p);
            return;
        }
        unsigned link = rec.chosen & 3;
        ConnState& c = conn_state(p.conn);

        if (p.type == PL_UPDATE && rec.source == ROUTE_REFRESH) {
            bool due = config.edge_refresh && ticks - c.last_update_tick > config.edge_refresh;
            bool resend = c.resend_owed || c.resend_allowed;
            if (!contract() || (!due && !resend))
                error(rec.edge, int(p.conn), "edge %u sent again %" PRIu64 " ticks after the last update", p.psn,
                      ticks - c.last_update_tick);
            else if (!edge_matches(c, p.psn, rec.edge))
                error(rec.edge, int(p.conn), "edge refresh of PSN %u, the edge is %u", p.psn, c.edge);
            if (rec.preferred != c.last_update_link && !(c.resend_allowed && rec.preferred == c.resend_link))
                error(rec.edge, int(p.conn), "edge refresh preferred link %u, the last update went to link %u",
                      rec.preferred, c.last_update_link);
            if (resend) stats.edge_resends++;
            else stats.refreshes++;
            c.resend_allowed = false;
            streams[p.conn * kLinks + link].push_back(StreamEntry{rec.payload, kNoTime, 0});
            sent_update(c, rec.edge, link);
            return;
        }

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
            streams[p.conn * kLinks + link].push_back(StreamEntry{rec.payload, it->ack_time, 0});
            updates.erase(it);
            sent_update(c, rec.edge, link);
            return;
        }

        if (p.type == PL_REQUEST) {
            auto it = std::find_if(requests.begin(), requests.end(), [&](const PendingRequest& r) {
                return !r.routed && r.payload == rec.payload && (!contract() || (r.ring == rec.ring && r.handle == rec.handle));
            });
            if (it == requests.end()) {
                error(rec.edge, int(p.conn), "route of request for PSN %u (ring %u handle %u) that no commit made",
                      p.psn, rec.ring, rec.handle);
                return;
            }
            if (rec.preferred != it->link)
                error(rec.edge, int(p.conn), "request for PSN %u preferred link %u, its rewind named link %u", p.psn,
                      rec.preferred, it->link);
            it->routed = true;
            it->route_link = link;
            streams[p.conn * kLinks + link].push_back(StreamEntry{rec.payload, kNoTime, it->id});
            return;
        }

        error(rec.edge, int(p.conn), "route of payload type %u", p.type);
    }

    void process_check(const CheckRecord& rec)
    {
        Payload p = decode_payload(rec.payload);
        auto it = std::find_if(requests.begin(), requests.end(), [&](const PendingRequest& r) {
            return r.routed && r.payload == rec.payload && r.ring == rec.ring && r.handle == rec.handle;
        });
        if (it == requests.end()) {
            error(rec.edge, int(p.conn), "check of a request for PSN %u (ring %u handle %u) that was not routed",
                  p.psn, rec.ring, rec.handle);
            return;
        }
        if (rec.link != it->route_link)
            error(rec.edge, int(p.conn), "request for PSN %u checked for link %u, it was routed to link %u", p.psn,
                  rec.link, it->route_link);
        const Entry& e = rings[rec.ring & 3].entries[rec.handle % kHandles];
        bool same = e.rewind && e.conn == p.conn && e.slot == psn_slot(p.psn) && e.seq != ~uint64_t(0);
        bool keep = same && e.applied;
        bool lagging = same && !e.live && recent(e.released_edge, rec.edge);
        // a done bit set at or after the accept edge is not seen by the lookup
        uint64_t accept = rec.edge > kCheckRecordLag ? rec.edge - kCheckRecordLag : 0;
        bool unseen = same && !e.applied && e.applied_edge >= accept;
        if (keep != rec.kept && !(lagging && !rec.kept) && !(unseen && rec.kept))
            error(rec.edge, int(p.conn), "request for PSN %u %s, model %s", p.psn, rec.kept ? "kept" : "discarded",
                  keep ? "keeps it" : "discards it");
        if (rec.kept) check_not_acked(rec.edge, p.conn, p.psn, "kept by the check");
        if (it->credit) return_credit(rec.edge, it->link, int(p.conn), it->replayed);
        if (!rec.kept) {
            stats.requests_discarded++;
            std::deque<StreamEntry>& stream = streams[p.conn * kLinks + it->route_link];
            uint64_t id = it->id;
            auto entry = std::find_if(stream.begin(), stream.end(), [&](const StreamEntry& s) { return s.request_id == id; });
            if (entry != stream.end()) stream.erase(entry);
        }
        requests.erase(it);
    }

    void check_not_acked(uint64_t edge, unsigned conn, uint32_t psn, const char* when)
    {
        const ConnState& c = conns[conn];
        Slot s = read_slot(conn, psn);
        if (classify_window(c.edge, psn) != OUT_DISPATCHED)
            error(edge, int(conn), "request for PSN %u %s, behind edge %u", psn, when, c.edge);
        else if (s.state == ST_ACKED && s.epoch == psn_epoch(psn)) {
            // the lookup sees every release committed before its accept edge
            uint64_t accept = edge > kCheckRecordLag ? edge - kCheckRecordLag : 0;
            uint64_t acked = c.ack_edge.empty() ? 0 : c.ack_edge[psn_slot(psn)];
            if (acked < accept)
                error(edge, int(conn), "request for PSN %u %s, its ACK committed at edge %" PRIu64
                      " before the check's accept edge %" PRIu64, psn, when, acked, accept);
            else
                stats.acked_after_check++;
        }
    }

    void process_discard(const DiscardRecord& rec)
    {
        Payload p = decode_payload(rec.payload);
        std::deque<StreamEntry>& stream = streams[p.conn * kLinks + (rec.link & 3)];
        auto it = std::find_if(stream.begin(), stream.end(), [&](const StreamEntry& e) { return e.payload == rec.payload; });
        if (p.type != PL_REQUEST || it == stream.end()) {
            error(now, int(p.conn), "time %" PRIu64 " link %u discarded type %u PSN %u, no such request queued",
                  rec.time, rec.link, p.type, p.psn);
            return;
        }
        stream.erase(it);
        stats.tx_discards++;
    }

    void process_transmit(const TransmitRecord& rec)
    {
        Payload p = decode_payload(rec.payload);
        if (p.type == PL_IDLE) return;
        stats.transmitted++;
        // updates and requests leave by separate transmit queues, so order is kept within a type only
        std::deque<StreamEntry>& stream = streams[p.conn * kLinks + (rec.link & 3)];
        auto first = std::find_if(stream.begin(), stream.end(),
                                  [&](const StreamEntry& e) { return decode_payload(e.payload).type == p.type; });
        if (first == stream.end()) {
            error(now, int(p.conn), "time %" PRIu64 " link %u sent %s PSN %u, none expected", rec.time, rec.link,
                  p.type == PL_UPDATE ? "update" : "request", p.psn);
            return;
        }
        StreamEntry expected = *first;
        stream.erase(first);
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

    // LOST REPORTS
    // The honour window of a plane opens at a link_lost pulse and closes lost_window_edges after
    // the link is up again. A new loss, or the link going down again, keeps it open.
    void link_lost(uint64_t edge, unsigned plane)
    {
        LostPlane& p = lost_planes[plane & 3];
        if (!p.spans.empty() && p.spans.back().to > edge)
            p.spans.back().to = kNever;
        else
            p.spans.push_back(Span{edge, kNever});
        p.loss_seen = true;
        p.loss_edge = edge;
        p.walked = false;
    }

    void receive_up(uint64_t edge, unsigned plane, bool up)
    {
        LostPlane& p = lost_planes[plane & 3];
        if (up == p.up) return;
        p.up = up;
        if (!p.spans.empty() && p.spans.back().to > edge) p.spans.back().to = up ? edge + config.lost_window_edges : kNever;
    }

    bool window_at(unsigned plane, uint64_t edge) const
    {
        for (const Span& span : lost_planes[plane & 3].spans)
            if (edge >= span.from && edge < span.to) return true;
        return false;
    }

    bool near(uint64_t a, uint64_t b) const
    {
        return b != kNever && (a > b ? a - b : b - a) <= config.lost_window_lag;
    }

    bool window_boundary_near(unsigned plane, uint64_t edge) const
    {
        for (const Span& span : lost_planes[plane & 3].spans)
            if (near(edge, span.from) || near(edge, span.to)) return true;
        return false;
    }

    void lost_take(const LostTakeRecord& rec)
    {
        Event ev = decode_event(rec.event);
        stats.lost_taken++;

        // The FIFO side is in order, and steering reports the events read before this one later, so
        // the take only marks its event.
        if (config.track_sent) {
            LinkSent& ls = sent[rec.link & 3];
            auto it = std::find_if(ls.entries.begin(), ls.entries.end(),
                                   [&](const SentEntry& e) { return e.state == 0 && e.event == rec.event; });
            if (it == ls.entries.end()) {
                error(rec.edge, int(ev.conn), "link %u lost-report queue took event %016" PRIx64
                      " that was never sent or was declared lost", rec.link, rec.event);
            } else {
                it->state = 1;
                while (!ls.entries.empty() && ls.entries.front().state != 0) ls.entries.pop_front();
            }
        }
        if (!ev.lost || (ev.type != EV_SEND && ev.type != EV_RESEND)) {
            error(rec.edge, int(ev.conn), "link %u lost-report queue took %s PSN %u%s", rec.link,
                  ev.type == EV_ACK ? "an ACK of" : ev.type == EV_IDLE ? "an idle event," : "a send of", ev.psn,
                  ev.lost ? "" : " without bit 42");
            return;
        }
        unsigned plane = path_plane(ev.path);
        honours.push_back(Honour{rec.edge, plane, true, rec.link & 3, ev.conn, ev.psn});
        LostReport report;
        report.event = rec.event;
        report.link = rec.link & 3;
        report.plane = plane;
        report.conn = ev.conn;
        report.psn = ev.psn;
        report.taken_edge = rec.edge;
        lost_reports.push_back(report);
    }

    // The queue offers the oldest report of a plane once that plane's lost-link walk has started, so
    // that every event the link took before the loss commits first.
    void lost_issue(const LostOpRecord& rec)
    {
        const BankOp& op = rec.op;
        auto it = std::find_if(lost_reports.begin(), lost_reports.end(), [&](const LostReport& r) {
            return !r.issued && r.conn == op.conn && r.psn == op.psn;
        });
        if (op.code != OPC_CHECK || it == lost_reports.end()) {
            error(rec.edge, int(op.conn), "lost-report queue offered op %u PSN %u, %s", op.code, op.psn,
                  op.code != OPC_CHECK ? "not a CHECK" : "which it never took");
            return;
        }
        stats.lost_issued++;
        if (op.link != it->plane)
            error(rec.edge, int(op.conn), "lost report of PSN %u offered with OP_LINK %u, its plane is %u", op.psn,
                  op.link, it->plane);
        for (auto earlier = lost_reports.begin(); earlier != it; ++earlier)
            if (!earlier->issued && earlier->plane == it->plane && earlier->taken_edge < it->taken_edge) {
                error(rec.edge, int(op.conn), "lost report of PSN %u offered ahead of conn %u PSN %u of plane %u, "
                      "taken earlier", op.psn, earlier->conn, earlier->psn, it->plane);
                break;
            }
        const LostPlane& p = lost_planes[it->plane];
        if (p.loss_seen && !p.walked)
            error(rec.edge, int(op.conn), "lost report of PSN %u offered before the lost-link walk of plane %u, "
                  "lost at edge %" PRIu64 ", started", op.psn, it->plane, p.loss_edge);
        it->issued = true;
        it->issued_edge = rec.edge;
        it->carrier = first_up(it->plane, link_up);
        if (recent(link_up_changed, rec.edge)) it->carrier_before = first_up(it->plane, link_up_before);
    }

    // In the window of the context edge, or of the edge before a move the reader may have missed.
    bool lost_in_window(const ConnState& c, uint32_t psn, uint64_t edge, bool* settled) const
    {
        bool now_in = classify_window(c.edge, psn) == OUT_DISPATCHED;
        bool before_in = classify_window(c.previous_edge, psn) == OUT_DISPATCHED;
        *settled = !recent(c.edge_changed, edge) || now_in == before_in;
        return now_in;
    }

    std::deque<LostReport>::iterator find_report(const BankOp& op, bool issued_only)
    {
        auto match = [&](const LostReport& r) { return r.conn == op.conn && r.psn == op.psn; };
        auto it = std::find_if(lost_reports.begin(), lost_reports.end(),
                               [&](const LostReport& r) { return r.issued && match(r); });
        if (it == lost_reports.end() && !issued_only) it = std::find_if(lost_reports.begin(), lost_reports.end(), match);
        return it;
    }

    void lost_drop(const LostOpRecord& rec)
    {
        const BankOp& op = rec.op;
        auto it = find_report(op, false);
        if (it == lost_reports.end()) {
            error(rec.edge, int(op.conn), "lost report of PSN %u dropped, which the queue never took", op.psn);
            return;
        }
        stats.lost_dropped++;
        const ConnState& c = conns[op.conn & 0x3FF];
        if (classify_window(c.edge, op.psn) == OUT_PROTOCOL) stats.protocol++;
        bool settled = false;
        if (lost_in_window(c, op.psn, rec.edge, &settled) && settled)
            error(rec.edge, int(op.conn), "lost report of PSN %u dropped, it lies in the window of edge %u", op.psn,
                  c.edge);
        lost_reports.erase(it);
    }

    // A CHECK from the lost-report queue in steering's rewind lane. It is not a backstop, so the
    // edge-still time and the highest PSN sent stay as they are.
    void lost_check(const RewindLaneRecord& rec)
    {
        const BankOp& op = rec.op;
        auto it = find_report(op, true);
        if (it == lost_reports.end()) {
            error(rec.edge, int(op.conn), "lost-report CHECK of PSN %u that the rewind arbiter never took from the "
                  "queue", op.psn);
            return;
        }
        stats.lost_checks++;
        const ConnState& c = conns[op.conn & 0x3FF];
        bool settled = false;
        if (!lost_in_window(c, op.psn, rec.edge, &settled) && settled)
            error(rec.edge, int(op.conn), "lost-report CHECK of PSN %u outside the window of edge %u, it must be "
                  "dropped", op.psn, c.edge);
        // The arbiter chose the carrying link when it took the report, and the lane may take the
        // CHECK long after that.
        if (int(op.link) != it->carrier && int(op.link) != it->carrier_before)
            error(rec.edge, int(op.conn), "lost-report CHECK of plane %u carried by link %u, link rule gives %d at "
                  "its issue (edge %" PRIu64 ")", it->plane, op.link, it->carrier, it->issued_edge);
        lost_reports.erase(it);
    }

    // Judgments wait until the window around their edge can no longer change, and the RTL's
    // lost_window follows the model's window within the lag.
    void check_lost(uint64_t edge, bool final)
    {
        uint64_t lag = config.lost_window_lag;
        auto due = [&](uint64_t at) { return final || (at != kNever && at + lag < edge); };
        while (!honours.empty() && due(honours.front().edge)) {
            const Honour& h = honours.front();
            if (!window_boundary_near(h.plane, h.edge) && window_at(h.plane, h.edge) != h.honoured)
                error(h.edge, int(h.conn), "link %u send of PSN %u with bit 42 %s, the window of plane %u is %s",
                      h.link, h.psn, h.honoured ? "taken as a lost report" : "steered", h.plane,
                      h.honoured ? "closed" : "open");
            honours.pop_front();
        }
        if (!lost_window_fed) return;
        // A change of the window is judged only once the RTL has had its lag to follow, also at the
        // end of the run.
        auto settled = [&](uint64_t at) { return at != kNever && at + lag < edge; };
        for (unsigned plane = 0; plane < kLinks; plane++) {
            LostPlane& p = lost_planes[plane];
            auto rtl_near = [&](uint64_t at, bool open) {
                return std::any_of(p.rtl.begin(), p.rtl.end(), [&](const std::pair<uint64_t, bool>& change) {
                    return change.second == open && near(change.first, at);
                });
            };
            for (; p.rises_checked < p.spans.size() && settled(p.spans[p.rises_checked].from); p.rises_checked++)
                if (!rtl_near(p.spans[p.rises_checked].from, true))
                    error(p.spans[p.rises_checked].from, -1, "lost_window of plane %u did not open at the loss", plane);
            for (; p.falls_checked < p.spans.size(); p.falls_checked++) {
                uint64_t to = p.spans[p.falls_checked].to;
                if (!settled(to)) break;
                if (!rtl_near(to, false))
                    error(to, -1, "lost_window of plane %u did not close %" PRIu64 " edges after the link came up",
                          plane, config.lost_window_edges);
            }
            for (; p.rtl_checked < p.rtl.size() && settled(p.rtl[p.rtl_checked].first); p.rtl_checked++) {
                uint64_t at = p.rtl[p.rtl_checked].first;
                bool open = p.rtl[p.rtl_checked].second;
                bool found = std::any_of(p.spans.begin(), p.spans.end(),
                                         [&](const Span& span) { return near(at, open ? span.from : span.to); });
                if (!found) error(at, -1, "lost_window of plane %u %s with no loss or link up to match", plane,
                                  open ? "opened" : "closed");
            }
        }
    }

    // TICKS
    void process_tick(const TickRecord& rec)
    {
        ticks++;
        if (rec.age) {
            age_ticks++;
            age_tick_edge = rec.edge;
        }
        if (contract() && rec.age == xoff_held && !recent(xoff_changed, rec.edge))
            error(rec.edge, -1, "tick %s an age tick while %s", rec.age ? "with" : "without",
                  xoff_held ? "a link is held in XOFF" : "no link is held in XOFF");
    }

    // BATCHES
    void flush()
    {
        if (!batch_open) return;
        batch_open = false;
        std::stable_sort(batch_commits.begin(), batch_commits.end(),
                         [](const CommitRecord& a, const CommitRecord& b) { return a.bank < b.bank; });
        for (Ring& r : rings) r.head_before = r.taken;
        for (const TickRecord& rec : batch_ticks) process_tick(rec);
        for (const AllocRecord& rec : batch_allocs) process_alloc(rec);
        for (const CommitRecord& rec : batch_commits) process_commit(rec);
        for (const ReleaseRecord& rec : batch_releases) process_release(rec);
        for (const ScanReadRecord& rec : batch_reads) process_read(rec);
        for (const SweepRecord& rec : batch_sweeps) process_sweep(rec);
        for (const MapRecord& rec : batch_maps) process_map(rec);
        for (const TakeRecord& rec : batch_takes) process_take(rec);
        for (const WalkRecord& rec : batch_walks) process_walk(rec);
        for (const PathRecord& rec : batch_paths) process_path(rec);
        if (path_records && batch_paths.empty() && batch_edge) check_sends_owed(batch_edge - 1, 0);
        for (const CandidateRecord& rec : batch_candidates) process_candidate(rec);
        if (!batch_steers.empty()) process_steers(batch_steers);
        for (const LostTakeRecord& rec : batch_lost_takes) lost_take(rec);
        for (const LostOpRecord& rec : batch_lost_issues) lost_issue(rec);
        for (const LostOpRecord& rec : batch_lost_drops) lost_drop(rec);
        for (const RewindLaneRecord& rec : batch_lanes) process_lane(rec);
        for (const DrainRecord& rec : batch_drains) process_drain(rec);
        for (const RouteRecord& rec : batch_routes) process_route(rec);
        for (const CheckRecord& rec : batch_checks) process_check(rec);
        for (Ring& r : rings) {
            r.room_before = room(r);
            r.head_before = r.taken;
        }
        batch_ticks.clear();
        batch_allocs.clear();
        batch_commits.clear();
        batch_releases.clear();
        batch_reads.clear();
        batch_sweeps.clear();
        batch_maps.clear();
        batch_takes.clear();
        batch_walks.clear();
        batch_paths.clear();
        batch_candidates.clear();
        batch_steers.clear();
        batch_lanes.clear();
        batch_drains.clear();
        batch_routes.clear();
        batch_checks.clear();
        batch_lost_takes.clear();
        batch_lost_issues.clear();
        batch_lost_drops.clear();
        check_lost(batch_edge, false);
        check_time(batch_edge);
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

    // The arbiter issues nothing while the parked rewinds or the miss buffer, each with every credit
    // in flight, pass their limits, and a link out of credit holds the sources that carry on it.
    bool rewinds_held() const
    {
        unsigned flight = 0;
        bool spent = false;
        for (unsigned k = 0; k < kLinks; k++) {
            flight += in_flight[k];
            spent |= in_flight[k] >= config.issue_credits;
        }
        return spent || parked_rewinds + flight > kParkRoom || miss.size() + flight > kMissRoom;
    }

    // TIME-BASED CHECKS
    // A timer counts whole ticks, so it is due one tick after its value, and a due step later than
    // the slack after that is an error. Walks and pacing can hold the timeout walk back, so its
    // check waits while any walk is open or any link is out of credit.
    void check_time(uint64_t edge)
    {
        now = std::max(now, edge);
        if (!contract() || checked_ticks == ticks) return;
        checked_ticks = ticks;
        uint64_t slack = config.timeout_slack_ticks;
        bool busy = false;
        for (unsigned k = 0; k < kLinks; k++) {
            busy |= in_flight[k] >= config.issue_credits;
            busy |= rings[k].lost.open;
            for (const Walk& w : rings[k].silence) busy |= w.open;
        }
        for (unsigned ring = 0; ring < kLinks && !busy; ring++) {
            Ring& r = rings[ring];
            normalize(r);
            uint64_t s = std::max(r.timeout_next, r.tail_seq);
            while (s < r.taken && !seq_live(r, s)) s++;
            if (s >= r.taken) continue;
            const Entry& e = r.entries[s % kHandles];
            uint64_t age = age_ticks - e.take_tick;
            if (age > config.handle_timeout + 1 + slack && r.overdue_reported != s) {
                r.overdue_reported = s;
                error(now, e.conn, "ring %u handle %u (slot %u) aged %" PRIu64 " ticks without a timeout candidate",
                      ring, unsigned(s % kHandles), e.slot, age);
            }
        }
        // A silence walk starts only while none runs in its ring, and a running walk holds while
        // its candidates wait for the arbiter, so a path that fires meanwhile is due from the end
        // of that wait.
        for (unsigned path = 0; path < 64; path++) {
            PathState& p = paths[path];
            if (!p.sent || p.reported || age_ticks - p.last_ack <= config.path_silence + 1 + slack) continue;
            if (rewinds_held()) rewinds_held_tick = age_ticks;
            if (age_ticks - rewinds_held_tick > 1 + slack) {
                p.reported = true;
                error(now, -1, "path %u silent for %" PRIu64 " ticks with no walk", path, age_ticks - p.last_ack);
            }
        }
        // The walker skips both connections of a move from the line's removal to its insertion, and
        // the fill names its connection only with its first FILL. The walk then reaches them within
        // a pass, which the slack covers.
        bool unnamed_fill = std::any_of(std::begin(lines), std::end(lines),
                                        [](const LineState& l) { return l.moving && l.new_conn < 0; });
        for (unsigned conn = 0; conn < kConnections; conn++) {
            ConnState& c = conns[conn];
            if (!c.known || c.backstop_reported || moving(c)) continue;
            if (unnamed_fill && !demands.empty() && demands.front() == conn) continue;
            if (age_ticks - c.move_end_age <= 1 + slack) continue;
            bool ahead = c.has_highest && psn_distance(c.edge, c.highest_sent) < (1u << 23);
            if (!ahead || age_ticks - c.edge_move_age <= config.trail_timeout + 1 + slack) continue;
            refresh_trail(conn);
            if (c.trail_live || age_ticks - c.trail_since <= config.trail_timeout + 1 + slack) continue;
            c.backstop_reported = true;
            error(now, int(conn), "trailing PSN %u without a live handle and no backstop for %" PRIu64 " ticks",
                  c.edge, age_ticks - c.trail_since);
        }
        if (!demands.empty()) {
            uint64_t age = ticks - demand_tick[demands.front()];
            ConnState& d = conns[demands.front()];
            // The parked-age XOFF ends when the eviction starts, and the oldest demand is named
            // only by the first FILL, so a line removed and not yet filled counts as its fill.
            bool evicting = std::any_of(std::begin(lines), std::end(lines),
                                        [](const LineState& l) { return l.moving && l.new_conn < 0; });
            if (!parked_xoff && age > config.park_age + 1 + slack && !d.filling && !evicting && !d.demand_reported) {
                d.demand_reported = true;
                error(now, int(demands.front()), "fill demand aged %" PRIu64 " ticks with no XOFF and no fill", age);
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

#define BATCHED(method, type, list)                 \
    void TrackerModel::method(const type& record)   \
    {                                               \
        impl_->open_batch(record.edge);             \
        impl_->list.push_back(record);              \
    }

BATCHED(on_steer, SteerRecord, batch_steers)
BATCHED(on_commit, CommitRecord, batch_commits)
BATCHED(on_scan_read, ScanReadRecord, batch_reads)
BATCHED(on_sweep, SweepRecord, batch_sweeps)
BATCHED(on_route, RouteRecord, batch_routes)
BATCHED(on_tick, TickRecord, batch_ticks)
BATCHED(on_take, TakeRecord, batch_takes)
BATCHED(on_release, ReleaseRecord, batch_releases)
BATCHED(on_candidate, CandidateRecord, batch_candidates)
BATCHED(on_walk, WalkRecord, batch_walks)
BATCHED(on_path, PathRecord, batch_paths)
BATCHED(on_rewind_lane, RewindLaneRecord, batch_lanes)
BATCHED(on_drain, DrainRecord, batch_drains)
BATCHED(on_map, MapRecord, batch_maps)
BATCHED(on_check, CheckRecord, batch_checks)
BATCHED(on_lost_take, LostTakeRecord, batch_lost_takes)
BATCHED(on_lost_issue, LostOpRecord, batch_lost_issues)
BATCHED(on_lost_drop, LostOpRecord, batch_lost_drops)

#undef BATCHED

void TrackerModel::on_alloc(const AllocRecord& record)
{
    impl_->open_batch(record.edge);
    impl_->alloc_records = true;
    impl_->batch_allocs.push_back(record);
}

void TrackerModel::on_transmit(const TransmitRecord& record)
{
    impl_->flush();
    impl_->process_transmit(record);
}

void TrackerModel::on_discard(const DiscardRecord& record)
{
    impl_->flush();
    impl_->process_discard(record);
}

void TrackerModel::flush()
{
    impl_->flush();
}

void TrackerModel::advance(uint64_t edge)
{
    impl_->flush();
    impl_->check_time(edge);
}

void TrackerModel::set_need_room(uint64_t edge, unsigned ring, bool waiting)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    Ring& r = m.rings[ring & 3];
    if (r.need_room != waiting) {
        if (waiting) r.wait_start = edge;
        else r.room_wait = edge - std::min(edge, r.wait_start);
        r.need_room_changed = edge;
    }
    if (!waiting) r.early_open = false;
    r.need_room = waiting;
}

void TrackerModel::set_send_held(uint64_t edge, unsigned ring, bool held)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    m.rings[ring & 3].send_held = held;
}

void TrackerModel::set_line_behind(uint64_t edge, unsigned line, bool flagged)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (line >= kLines) return;
    LineState& l = m.lines[line];
    if (l.behind == flagged) return;
    l.behind = flagged;
    l.behind_changed = edge;

    // The flag must outlast every entry parked behind it, allowing for the lag of the park record.
    if (!flagged && l.valid)
        for (const ParkedEntry& p : m.miss)
            if (p.conn == l.conn && p.park_edge + m.config.record_lag_edges < edge) {
                m.error(edge, int(l.conn), "parked-behind flag of line %u cleared with PSN %u still parked", line,
                        p.op.psn);
                break;
            }
}

void TrackerModel::set_xoff_held(uint64_t edge, bool held)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (held != m.xoff_held) m.xoff_changed = edge;
    m.xoff_held = held;
}

void TrackerModel::set_link_up(uint64_t edge, unsigned link, bool up)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    unsigned bit = 1u << (link & 3);
    bool was_up = m.link_up & bit;
    if (was_up == up) return;
    m.link_up_before = m.link_up;
    m.link_up_changed = edge;
    m.link_up = up ? (m.link_up | bit) : (m.link_up & ~bit);
}

// A transmit reset or a loss may have lost the updates in the link's queues. An engine's XOFF alone
// loses none, so it owes no resent edge.
void TrackerModel::on_link_dead(uint64_t edge, unsigned link)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (!m.contract()) return;
    for (ConnState& c : m.conns)
        if (c.any_update && c.last_update_link == (link & 3)) {
            c.resend_owed = true;
            c.resend_allowed = true;
            c.resend_link = link & 3;
        }
}

// Timers take their new value from this edge on. The slack only grows, because a shorter tick
// makes the walker's pass span more ticks while ages taken under the old tick still run.
void TrackerModel::set_timers(uint64_t edge, const ModelConfig& timers)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    m.config.handle_timeout = timers.handle_timeout;
    m.config.path_silence = timers.path_silence;
    m.config.trail_timeout = timers.trail_timeout;
    m.config.edge_refresh = timers.edge_refresh;
    m.config.park_age = timers.park_age;
    m.config.evict_idle = timers.evict_idle;
    m.config.timeout_slack_ticks = std::max(m.config.timeout_slack_ticks, timers.timeout_slack_ticks);
}

void TrackerModel::set_parked_xoff(uint64_t edge, bool on)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    if (on && !m.parked_xoff) {
        bool aged = !m.demands.empty() && m.ticks - m.demand_tick[m.demands.front()] > m.config.park_age;
        if (!aged)
            m.error(edge, -1, "park XOFF with %zu fill demands, none more than %u ticks old", m.demands.size(),
                    m.config.park_age);
        m.eviction_since_xoff = false;
    }
    if (!on && m.parked_xoff && !m.eviction_since_xoff && !m.demands.empty())
        m.error(edge, -1, "park XOFF released before an eviction started");
    m.parked_xoff = on;
}

void TrackerModel::on_link_lost(uint64_t edge, unsigned link)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    m.link_lost(edge, link);
}

void TrackerModel::set_receive_up(uint64_t edge, unsigned link, bool up)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    m.receive_up(edge, link, up);
}

void TrackerModel::set_lost_window(uint64_t edge, unsigned planes)
{
    Impl& m = *impl_;
    m.flush();
    m.now = std::max(m.now, edge);
    m.lost_window_fed = true;
    for (unsigned plane = 0; plane < kLinks; plane++) {
        LostPlane& p = m.lost_planes[plane];
        bool open = (planes >> plane) & 1;
        if (open != p.rtl_level) p.rtl.emplace_back(edge, open);
        p.rtl_level = open;
    }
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
    for (const ExpectedUpdate& u : m.updates) m.error(m.now, int(u.conn), "update to PSN %u never routed", u.psn);
    for (const PendingRequest& r : m.requests)
        m.error(m.now, int(r.conn), "request for PSN %u never %s", r.psn, r.routed ? "checked" : "routed");
    for (unsigned key = 0; key < m.streams.size(); key++)
        for (const StreamEntry& e : m.streams[key]) {
            Payload p = decode_payload(e.payload);
            m.error(m.now, int(p.conn), "%s PSN %u on link %u never reached the pins",
                    p.type == PL_UPDATE ? "update" : "request", p.psn, key % kLinks);
        }
    for (const ParkedEntry& p : m.miss)
        if (m.contract() || m.conns[p.conn].line >= 0)
            m.error(m.now, int(p.conn), "parked op %u PSN %u never drained", p.op.code, p.op.psn);
    m.check_lost(m.now, true);
    for (const LostReport& r : m.lost_reports)
        m.error(m.now, int(r.conn), "lost report of PSN %u, taken from link %u at edge %" PRIu64 ", never %s", r.psn,
                r.link, r.taken_edge, r.issued ? "reached the rewind lane or was dropped" : "offered to the arbiter");
    if (!m.contract()) return ok();

    for (const ParkedEntry& p : m.drained)
        m.error(m.now, int(p.conn), "drained op %u PSN %u never committed", p.op.code, p.op.psn);
    for (const ParkedEntry& p : m.direct)
        m.error(m.now, int(p.conn), "op %u PSN %u of the direct port never committed", p.op.code, p.op.psn);
    for (unsigned i = 0; i < kLines; i++)
        if (m.lines[i].valid && m.lines[i].behind && m.conns[m.lines[i].conn].parked == 0)
            m.error(m.now, int(m.lines[i].conn), "line %u ends with its parked-behind flag set and nothing parked", i);
    for (const Candidate& k : m.arbiter)
        m.error(m.now, int(k.record.conn), "candidate ring %u handle %u never reached the rewind lane",
                k.record.ring, k.record.handle);
    for (unsigned lane = 0; lane <= kLinks; lane++)
        for (const TakeRecord& t : m.lane_takes[lane])
            m.error(m.now, int(t.conn), "ring %u handle %u taken by lane %u for no operation", t.ring, t.handle,
                    lane);
    for (unsigned ring = 0; ring < kLinks; ring++) {
        Ring& r = m.rings[ring];
        m.close_walks(r);
        if (r.lost.open) m.error(m.now, -1, "lost-link walk of ring %u left live handles", ring);
        for (unsigned p = 0; p < 16; p++)
            if (r.silence[p].open) m.error(m.now, -1, "silence walk of path %u left live handles", (ring << 4) | p);
        if (m.config.release_records)
            for (unsigned h = 0; h < kHandles; h++)
                if (r.entries[h].owed) {
                    m.error(m.now, int(r.entries[h].conn), "ring %u handle %u released by a commit, never by its "
                            "manager", ring, h);
                    break;
                }
        if (m.in_flight[ring])
            m.error(m.now, -1, "link %u ends with %u requests in flight", ring, m.in_flight[ring]);
    }
    for (unsigned conn = 0; conn < kConnections; conn++)
        if (m.conns[conn].resend_owed && m.link_up)
            m.error(m.now, int(conn), "edge %u owed on a live link after its last update's link went down",
                    m.conns[conn].edge);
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
    for (unsigned d = 0; d < kDecisions; d++)
        if (s.decisions[d]) fprintf(out, "%s %" PRIu64 " ", decision_name(d), s.decisions[d]);
    fprintf(out, ") anomalies %" PRIu64 "\n", s.anomalies);
    fprintf(out,
            "model: reads %" PRIu64 " sweeps %" PRIu64 " updates %" PRIu64 " routes %" PRIu64
            " transmitted %" PRIu64 " worst update latency %" PRIu64 "\n",
            s.scan_reads, s.sweeps, s.updates, s.routes, s.transmitted, s.max_update_latency);
    fprintf(out,
            "model: takes %" PRIu64 " hand-backs %" PRIu64 " requests %" PRIu64 " discarded %" PRIu64
            " evictions %" PRIu64 " fills %" PRIu64 " rebuilt %" PRIu64 "\n",
            s.takes, s.hand_backs, s.requests, s.requests_discarded, s.evictions, s.fills, s.rebuilt);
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
    status.has_tail = r.applied_tail < r.taken;
    status.tail = unsigned(r.applied_tail % kHandles);
    return status;
}

bool TrackerModel::handle_live(unsigned ring, unsigned handle) const
{
    return handle < kHandles && impl_->rings[ring & 3].entries[handle].live;
}

unsigned TrackerModel::credits_in_flight(unsigned link) const
{
    return impl_->in_flight[link & 3];
}

uint32_t TrackerModel::highest_sent(unsigned conn) const
{
    const ConnState& c = impl_->conns[conn & 0x3FF];
    return c.has_highest ? c.highest_sent : psn_add(c.edge, kPsnMask);
}

size_t TrackerModel::fill_demands() const
{
    return impl_->demands.size();
}

size_t TrackerModel::lost_reports_pending() const
{
    return impl_->lost_reports.size();
}

bool TrackerModel::lost_window(unsigned plane, uint64_t edge) const
{
    return impl_->window_at(plane, edge);
}

size_t TrackerModel::requests_pending() const
{
    return impl_->requests.size();
}

}  // namespace tracker
