#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vtimeout_manager.h"
#include "verilated.h"

#ifndef TB_PLANE
#define TB_PLANE 2
#endif

namespace {

const int HANDLES = 12288;
const int64_t NONE = -1;
const int CLEAR_CYCLES = 6144;

enum Reason { TIMEOUT = 0, SILENCE = 1, LOST = 2, EARLY = 3 };
enum Verdict { MUST_ACCEPT, MUST_REFUSE, EITHER };
enum EarlyState { EARLY_IDLE, EARLY_ISSUED, EARLY_EMITTED, EARLY_COMMITTED };

struct Entry {
    int64_t seq = NONE;
    unsigned conn = 0, slot = 0, path = 0;
    bool rewind = false;
    int64_t take_cycle = 0, take_ticks = 0;
    int64_t release_cycle = NONE;   // release presented on rel_valid
    int64_t orphan_cycle = NONE;    // orphan accept seen
    int64_t done_cycle = NONE;      // done-bit write seen on the monitor
    bool pending = false;           // release or accepted orphan not yet written
    bool busy = false;              // orphan queued or being decided
    bool emitted_timeout = false;
    bool tail_stop = false;
    int pool_index = -1;
};

struct Answer {
    bool live, rewind;
    unsigned conn, slot;
};

struct CheckExpect {
    int64_t due;
    unsigned handle;
    std::vector<Answer> options;
};

struct OrphanExpect {
    int64_t due;
    unsigned handle;
    Verdict verdict;
};

struct Walk {
    bool open = false;
    int64_t start = 0, last_pulse = 0;
    int64_t end = 0;          // first sequence number outside the walk
    bool end_either = false;  // a take in the start cycle may or may not count
    int64_t last = NONE;      // last sequence number emitted
    unsigned paths = 0;
    int emitted = 0;
};

struct Config {
    double send = 0, rewind = 0;
    double release = 0, old_bias = 0, handback = 0, burst = 0;
    double target_live = 2000;
    double check = 0, orphan = 0, cand_ready = 1.0;
    int tick_min = 0, tick_max = 0;
    unsigned timeout = 5, silence = 255;
    double path_event = 0;
    unsigned path_mask = 0xFFFF;
    double lost = 0;
    bool quiet = false;
};

struct Inputs {
    bool rst = false;
    bool take = false, take_rewind = false;
    unsigned conn = 0, slot = 0, path = 0;
    unsigned rel_valid = 0;
    unsigned rel_handle[6] = {0, 0, 0, 0, 0, 0};
    bool chk_valid = false;
    unsigned chk_handle = 0;
    bool cand_ready = false;
    bool tick = false;
    unsigned ack = 0, send = 0;
    bool lost = false;
    bool need_room = false;
    bool early_done = false;
    bool orphan_valid = false;
    unsigned orphan_handle = 0;
};

struct Candidate {
    bool valid;
    unsigned handle, conn, slot, path, whole, reason;
    bool operator==(const Candidate &o) const {
        return valid == o.valid && handle == o.handle && conn == o.conn && slot == o.slot &&
               path == o.path && whole == o.whole && reason == o.reason;
    }
};

class Bench {
  public:
    explicit Bench(uint32_t seed) : rng(seed), dut(new Vtimeout_manager) { ring.resize(HANDLES); }
    ~Bench() { dut->final(); delete dut; }

    Config cfg;
    int errors = 0;
    int64_t trace_from = -1;
    bool check_withdraw = false;
    bool silence_from_send = false;
    long withdrawn = 0;
    int64_t cycle = 0;

    // Counters for the summary
    long takes = 0, releases = 0, checks = 0, checks_dead = 0, orphans_accepted = 0,
         orphans_refused = 0, wraps = 0, room_send_low = 0, room_rewind_low = 0;
    long emitted[4] = {0, 0, 0, 0};
    long early_skips = 0;
    long silence_walks = 0, lost_walks = 0, lost_extended = 0, early_repeats = 0, six_release_cycles = 0;
    long ticks_total = 0, released_just_before_check = 0;
    int64_t tail_lag_max = 0, phase_lag_max = 0;

    void error(const char *fmt, ...) {
        errors++;
        if (errors <= 25) {
            va_list args;
            va_start(args, fmt);
            std::printf("ERROR cycle %lld: ", (long long)cycle);
            std::vprintf(fmt, args);
            std::printf("\n");
            va_end(args);
        }
    }

    void reset(int length) {
        for (int i = 0; i < length; i++) {
            in = Inputs();
            in.rst = true;
            apply_inputs();
            dut->eval();
            clock();
        }
        clear_model();
        reset_release = cycle;
    }

    void run(int cycles) {
        for (int i = 0; i < cycles && errors < 25; i++) step();
    }

    // Drain everything outstanding, then compare the ring with the model.
    void checkpoint(const char *label) {
        Config saved = cfg;
        cfg.quiet = true;
        cfg.cand_ready = 1.0;
        int64_t begin = cycle;
        int64_t idle_since = cycle;
        while (errors < 25) {
            step();
            bool busy = dut->cand_valid || dut->mon_walk || pending_count || !orphan_fifo.empty() ||
                        orphan_in_flight || early_state != EARLY_IDLE || send_waiting || lost.open ||
                        any_silence_open() || dut->mon_tail != tail_seq % HANDLES;
            if (busy) idle_since = cycle;
            // the timeout walk may trail the tail by up to the occupancy
            int64_t settle = 300 + 2 * (head_seq - tail_seq);
            if (cycle - begin >= 3000 && cycle - idle_since >= settle) break;
            if (cycle - begin > 120000) {
                error("%s: did not settle (pending %d, walks %u, early %d, tail %u)", label, pending_count,
                      (unsigned)dut->mon_walk, (int)early_state, (unsigned)dut->mon_tail);
                break;
            }
        }
        cfg = saved;

        if (pending_count) error("%s: %d releases never applied", label, pending_count);
        unsigned tail_position = (unsigned)(tail_seq % HANDLES);
        if (dut->mon_tail != tail_position)
            error("%s: tail %u, model tail %u", label, (unsigned)dut->mon_tail, tail_position);
        int64_t free_positions = HANDLES - (head_seq - tail_seq);
        if (dut->room_send != (free_positions >= 64) || dut->room_rewind != (free_positions >= 2))
            error("%s: room_send %d room_rewind %d with %lld free", label, dut->room_send,
                  dut->room_rewind, (long long)free_positions);
        int missing = 0;
        for (int64_t seq = last_timeout + 1; seq < head_seq; seq++) {
            Entry &e = ring[seq % HANDLES];
            if (e.seq != seq || !definitely_live(e)) continue;
            if (age(e, cycle) > (int64_t)cfg.timeout) {
                if (missing++ < 3)
                    error("%s: live handle %lld (age %lld) never timed out", label,
                          (long long)(seq % HANDLES), (long long)age(e, cycle));
            }
        }
        int live = 0;
        for (int64_t seq = tail_seq; seq < head_seq; seq++)
            if (definitely_live(ring[seq % HANDLES])) live++;
        std::printf("INFO %-12s cycle %8lld head %5u tail %5u live %5d free %5lld tail lag %lld\n", label,
                    (long long)cycle, (unsigned)dut->head, (unsigned)dut->mon_tail, live,
                    (long long)free_positions, (long long)phase_lag_max);
        phase_lag_max = 0;
    }

    void summary() {
        std::printf("INFO takes %ld wraps %ld releases %ld (cycles with six %ld) checks %ld (dead %ld, "
                    "released the cycle before %ld)\n",
                    takes, wraps, releases, six_release_cycles, checks, checks_dead,
                    released_just_before_check);
        std::printf("INFO candidates timeout %ld silence %ld lost %ld early %ld (skipped %ld, repeated %ld, released "
                    "in flight %ld)\n",
                    emitted[0], emitted[1], emitted[2], emitted[3], early_skips, early_repeats, early_released);
        std::printf("INFO walks silence %ld lost %ld (extended %ld) orphans accepted %ld refused %ld "
                    "age ticks %ld\n",
                    silence_walks, lost_walks, lost_extended, orphans_accepted, orphans_refused,
                    ticks_total);
        std::printf("INFO cycles with room_send low %ld room_rewind low %ld, checks withdrawn %ld, "
                    "largest tail lag %lld\n",
                    room_send_low, room_rewind_low, withdrawn, (long long)tail_lag_max);
    }

  private:
    std::mt19937 rng;
    Vtimeout_manager *dut;
    Inputs in;

    std::vector<Entry> ring;
    std::vector<unsigned> pool;   // positions of definitely live handles
    int64_t head_seq = 0, tail_seq = 0;
    int pending_count = 0;
    std::vector<int64_t> tick_cycles;
    int64_t next_tick = 0;
    int64_t reset_release = 0;
    bool ready_seen = false;

    int64_t last_timeout = NONE;
    std::deque<CheckExpect> check_expects;
    std::deque<OrphanExpect> orphan_expects;
    std::deque<unsigned> orphan_fifo;
    bool orphan_in_flight = false;
    bool chk_hold = false;
    unsigned chk_handle = 0;
    int64_t chk_since = 0;
    bool orphan_hold = false;
    unsigned orphan_handle = 0;
    int64_t orphan_since = 0;

    std::deque<unsigned> recent_releases;   // handles released in the last cycle
    std::deque<unsigned> recent_takes;

    bool send_waiting = false;
    int send_wait = 0;
    bool need_room_next = false;
    std::deque<bool> need_room_history;
    std::deque<bool> room_low_history;
    int64_t need_room_idle_since = 0;

    bool burst = false;
    int burst_left = 0;
    int64_t burst_quiet_until = 0;
    int64_t last_bank_release[4] = {-2, -2, -2, -2};

    Candidate previous_candidate{false, 0, 0, 0, 0, 0, 0};
    bool previous_held_taken = false;
    int64_t candidate_first = 0;
    int64_t last_release_cycle = -100;

    EarlyState early_state = EARLY_IDLE;
    int64_t early_since = 0;
    unsigned early_handle = 0;
    int64_t early_seq = NONE;
    int64_t early_commit_at = NONE;
    int64_t early_release_at = NONE;
    long early_released = 0;
    int64_t early_done_at = NONE;
    bool early_pending_previous = false;
    bool early_refused_live = false;
    unsigned early_refused_handle = 0;

    Walk lost;
    int64_t lost_closed_at = 0;
    int64_t walk_low_since[2] = {0, 0};
    bool lost_extended_once = false;

    Walk silence[4];
    unsigned path_flag = 0;
    int quiet_min[16] = {}, quiet_max[16] = {};
    std::deque<unsigned> must_history, may_history;
    bool prev_walk_silence = false;
    int64_t silence_start_seen = 0;
    int64_t silence_low_since = 0;

    std::deque<int64_t> mon_tail_history;

    // MODEL HELPERS
    int64_t ticks_through(int64_t c) const {
        return std::upper_bound(tick_cycles.begin(), tick_cycles.end(), c) - tick_cycles.begin();
    }
    int64_t age(const Entry &e, int64_t c) const { return ticks_through(c) - e.take_ticks; }
    static bool definitely_live(const Entry &e) {
        return e.seq != NONE && e.done_cycle == NONE && !e.pending && !e.busy;
    }
    bool any_silence_open() const {
        for (const Walk &w : silence)
            if (w.open) return true;
        return false;
    }
    unsigned random(unsigned n) { return std::uniform_int_distribution<unsigned>(0, n - 1)(rng); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

    void pool_add(unsigned position) {
        Entry &e = ring[position];
        if (e.pool_index >= 0) return;
        e.pool_index = (int)pool.size();
        pool.push_back(position);
    }
    void pool_remove(unsigned position) {
        Entry &e = ring[position];
        if (e.pool_index < 0) return;
        unsigned last = pool.back();
        pool[e.pool_index] = last;
        ring[last].pool_index = e.pool_index;
        pool.pop_back();
        e.pool_index = -1;
    }

    void clear_model() {
        for (Entry &e : ring) e = Entry();
        pool.clear();
        head_seq = tail_seq = 0;
        pending_count = 0;
        last_timeout = NONE;
        check_expects.clear();
        orphan_expects.clear();
        orphan_fifo.clear();
        orphan_in_flight = chk_hold = orphan_hold = false;
        recent_releases.clear();
        recent_takes.clear();
        send_waiting = need_room_next = false;
        need_room_history.clear();
        room_low_history.clear();
        burst = false;
        early_state = EARLY_IDLE;
        early_commit_at = early_done_at = NONE;
        early_pending_previous = false;
        early_refused_live = false;
        lost = Walk();
        lost_extended_once = false;
        for (Walk &w : silence) w = Walk();
        path_flag = 0;
        for (int p = 0; p < 16; p++) quiet_min[p] = quiet_max[p] = 0;
        must_history.clear();
        may_history.clear();
        mon_tail_history.clear();
        previous_candidate.valid = false;
        ready_seen = false;
        need_room_idle_since = cycle;
        silence_low_since = cycle;
        walk_low_since[0] = walk_low_since[1] = cycle;
    }

    // DRIVE
    unsigned pick_release() {
        if (pool.empty()) return HANDLES;
        if (chance(cfg.old_bias)) {
            for (int64_t seq = tail_seq, n = 0; seq < head_seq && n < 64; seq++, n++) {
                Entry &e = ring[seq % HANDLES];
                if (e.seq == seq && e.pool_index >= 0) return (unsigned)(seq % HANDLES);
            }
        }
        return pool[random((unsigned)pool.size())];
    }

    void drive() {
        in = Inputs();
        bool ready = dut->mon_ready;
        bool live_traffic = ready && !cfg.quiet;

        // takes
        if (ready && !send_waiting && live_traffic && chance(cfg.send)) {
            send_waiting = true;
            send_wait = 0;
        }
        if (send_waiting && dut->room_send) {
            in.take = true;
            send_waiting = false;
        } else if (send_waiting && ++send_wait > 256) {
            send_waiting = false;   // accepted without a handle
        }
        if (!in.take && live_traffic && dut->room_rewind && chance(cfg.rewind)) {
            in.take = true;
            in.take_rewind = true;
        }
        if (in.take) {
            in.conn = random(1024);
            in.slot = random(2048);
            unsigned path;
            do path = random(16); while (!(cfg.path_mask >> path & 1));
            in.path = path;
        }
        in.need_room = need_room_next;
        need_room_next = send_waiting;

        // early commit of the integrator
        int release_sources_used = 0;
        if (early_state == EARLY_EMITTED && cycle >= early_commit_at) {
            in.early_done = true;
            Entry &e = ring[early_handle];
            bool acted = chance(0.65) && e.seq == early_seq && e.pool_index >= 0;
            if (acted) {
                int source = 4;
                if (cycle % 2 == 0 && last_bank_release[0] + 2 <= cycle) source = 0;
                present_release(source, early_handle);
                release_sources_used |= 1 << source;
            } else if (e.seq == early_seq && !e.busy) {
                early_skips++;
                pool_remove(early_handle);
                e.busy = true;
                orphan_fifo.push_back(early_handle);
            }
        }

        if (early_state == EARLY_EMITTED && cycle == early_release_at && ring[early_handle].seq == early_seq &&
            ring[early_handle].pool_index >= 0) {
            present_release(4, early_handle);
            release_sources_used |= 1 << 4;
            early_released++;
        }

        // releases
        if (live_traffic) {
            if (!burst && cycle >= burst_quiet_until && chance(cfg.burst)) {
                burst = true;
                burst_left = 1 + random(12);
                burst_quiet_until = cycle + 5 * burst_left;
            }
            for (int source = 0; source < 6; source++) {
                if (release_sources_used >> source & 1) continue;
                bool bank = source < 4;
                if (bank && (cycle % 2 != 0 || last_bank_release[source] + 2 > cycle)) continue;
                double scale = std::min(2.0, pool.size() / cfg.target_live);
                double p = burst ? 0.9 : cfg.release / 4.0 * scale;
                if (!chance(p)) continue;
                if (chance(0.01)) {
                    in.rel_valid |= 1u << source;
                    in.rel_handle[source] = HANDLES + random(16384 - HANDLES);
                    continue;
                }
                unsigned handle = HANDLES;
                if (source == 5 && !recent_takes.empty() && chance(cfg.handback)) {
                    unsigned candidate = recent_takes.back();
                    if (ring[candidate].pool_index >= 0) handle = candidate;
                }
                if (handle == HANDLES) handle = pick_release();
                if (handle == HANDLES) continue;
                present_release(source, handle);
            }
            if (burst && --burst_left == 0) burst = false;
        }

        // request check, held until taken
        if (!chk_hold && ready && chance(cfg.check)) {
            unsigned kind = random(100);
            unsigned handle = random(HANDLES);
            if (kind < 30 && !recent_releases.empty())
                handle = recent_releases[random((unsigned)recent_releases.size())];
            else if (kind < 45 && !recent_takes.empty())
                handle = recent_takes[random((unsigned)recent_takes.size())];
            else if (kind < 85 && !pool.empty())
                handle = pool[random((unsigned)pool.size())];
            else if (kind >= 92)
                handle = kind >= 96 ? 0x3FFF : HANDLES + random(16384 - HANDLES);
            chk_hold = true;
            chk_handle = handle;
            chk_since = cycle;
        }
        // A check refused for 8 cycles is withdrawn for one cycle, which breaks the wait between a
        // held check and an accepted orphan's done-bit write.
        if (check_withdraw && chk_hold && cycle - chk_since > 8) {
            chk_hold = false;
            withdrawn++;
        }
        in.chk_valid = chk_hold;
        in.chk_handle = chk_handle;

        // orphans
        if (live_traffic && chance(cfg.orphan)) {
            unsigned kind = random(100);
            unsigned handle = HANDLES + random(16384 - HANDLES);
            if (kind < 40 && !pool.empty()) {
                handle = pick_release();
            } else if (kind < 70 && !recent_takes.empty()) {
                handle = recent_takes[random((unsigned)recent_takes.size())];
                if (ring[handle].pool_index < 0) handle = HANDLES;
            } else if (kind < 90) {
                unsigned position = random(HANDLES);
                Entry &e = ring[position];
                if (e.seq != NONE && e.done_cycle != NONE && !e.pending && !e.busy) handle = position;
            }
            if (handle < HANDLES) {
                if (ring[handle].pool_index >= 0) {
                    pool_remove(handle);
                    ring[handle].busy = true;
                    orphan_fifo.push_back(handle);
                } else if (ring[handle].done_cycle != NONE && !ring[handle].busy) {
                    ring[handle].busy = true;
                    orphan_fifo.push_back(handle);
                }
            } else {
                orphan_fifo.push_back(handle);
            }
        }
        if (!orphan_hold && !orphan_fifo.empty() && ready) {
            orphan_hold = true;
            orphan_handle = orphan_fifo.front();
            orphan_fifo.pop_front();
            orphan_since = cycle;
        }
        in.orphan_valid = orphan_hold;
        in.orphan_handle = orphan_handle;

        in.cand_ready = chance(cfg.cand_ready) || (cycle % 16 == 0);

        // age ticks, stopped while a silence walk is open
        bool gate = any_silence_open();
        if (!cfg.quiet && cfg.tick_max > 0 && !gate && cycle >= next_tick) {
            in.tick = true;
            next_tick = cycle + cfg.tick_min + random(cfg.tick_max - cfg.tick_min + 1);
        }

        // path events, never in a tick cycle, sends held while a silence walk is open
        if (!cfg.quiet && cfg.path_event > 0 && !in.tick) {
            for (int p = 0; p < 16; p++) {
                if (!(cfg.path_mask >> p & 1)) continue;
                if (chance(cfg.path_event * 0.3)) in.ack |= 1u << p;
                else if (!gate && chance(cfg.path_event)) in.send |= 1u << p;
            }
        }

        // lost-link walks, one at a time, sometimes a second pulse during one
        if (!cfg.quiet && ready && cfg.lost > 0) {
            if (!lost.open && cycle - lost_closed_at >= 200 && chance(cfg.lost)) {
                in.lost = true;
            } else if (lost.open && !lost_extended_once && (dut->mon_walk & 2) &&
                       cycle - lost.start >= 30 && lost.end - lost.last > 200 && chance(0.2)) {
                in.lost = true;
            }
        }
    }

    void present_release(int source, unsigned handle) {
        in.rel_valid |= 1u << source;
        in.rel_handle[source] = handle;
        if (source < 4) last_bank_release[source] = cycle;
        Entry &e = ring[handle];
        pool_remove(handle);
        e.pending = true;
        e.release_cycle = cycle;
        pending_count++;
        releases++;
    }

    void apply_inputs() {
        dut->rst = in.rst;
        dut->take_valid = in.take;
        dut->take_conn = in.conn;
        dut->take_slot = in.slot;
        dut->take_path = in.path;
        dut->take_rewind = in.take_rewind;
        dut->rel_valid = in.rel_valid;
        uint32_t words[3] = {0, 0, 0};
        for (int k = 0; k < 6; k++) {
            for (int b = 0; b < 14; b++) {
                if (in.rel_handle[k] >> b & 1) {
                    int bit = 14 * k + b;
                    words[bit / 32] |= 1u << (bit % 32);
                }
            }
        }
        dut->rel_handle[0] = words[0];
        dut->rel_handle[1] = words[1];
        dut->rel_handle[2] = words[2];
        dut->chk_valid = in.chk_valid;
        dut->chk_handle = in.chk_handle;
        dut->cand_ready = in.cand_ready;
        dut->age_tick = in.tick;
        dut->handle_timeout = cfg.timeout;
        dut->path_silence = cfg.silence;
        dut->path_ack = in.ack;
        dut->path_send = in.send;
        dut->lost_walk = in.lost;
        dut->need_room = in.need_room;
        dut->early_done = in.early_done;
        dut->orphan_valid = in.orphan_valid;
        dut->orphan_handle = in.orphan_handle;
    }

    void clock() {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycle++;
    }

    void step() {
        drive();
        apply_inputs();
        dut->eval();
        observe();
        if (trace_from >= 0 && cycle >= trace_from)
            std::printf("TRACE %lld rel %02x chk %d/%d cand %d/%d r%u walk %u done %u tick %d live %zu "
                        "tail %u/%u need %d early %d/%u state %d orphan %d/%d %d%d\n",
                        (long long)cycle, in.rel_valid, in.chk_valid, dut->chk_ready, dut->cand_valid,
                        in.cand_ready, (unsigned)dut->cand_reason, (unsigned)dut->mon_walk,
                        (unsigned)dut->mon_release_valid, in.tick, pool.size(), (unsigned)dut->mon_tail,
                        (unsigned)(tail_seq % HANDLES), in.need_room, dut->early_pending,
                        (unsigned)dut->early_handle, (int)early_state, in.orphan_valid, dut->orphan_ready,
                        dut->mon_orphan_accept, dut->mon_orphan_refuse);
        clock();
    }

    // OBSERVE
    std::vector<Answer> answer_now(unsigned handle, int64_t n, bool after) {
        std::vector<Answer> options;
        if (handle >= HANDLES) {
            options.push_back({false, false, 0, 0});
            return options;
        }
        const Entry &e = ring[handle];
        Answer live{true, e.rewind, e.conn, e.slot};
        Answer dead{false, false, 0, 0};
        if (e.seq == NONE) {
            options.push_back(dead);
        } else if (e.release_cycle != NONE && (e.release_cycle < n || after)) {
            options.push_back(dead);
        } else if (e.orphan_cycle != NONE) {
            options.push_back(dead);
            if (e.done_cycle == NONE || e.done_cycle >= n) options.push_back(live);
        } else if (e.done_cycle != NONE) {
            options.push_back(dead);
        } else {
            options.push_back(live);
        }
        return options;
    }

    // Decided at t + 3 for an orphan taken at t. The age is read somewhere in between.
    Verdict orphan_verdict(unsigned handle, int64_t t) {
        if (handle >= HANDLES) return MUST_REFUSE;
        const Entry &e = ring[handle];
        if (e.seq == NONE) return MUST_REFUSE;
        if (e.take_cycle >= t) return EITHER;
        if (e.done_cycle != NONE && e.done_cycle < t && e.orphan_cycle == NONE) return MUST_REFUSE;
        if (e.done_cycle != NONE || e.release_cycle != NONE) return EITHER;
        if (age(e, t - 1) > (int64_t)cfg.timeout) return MUST_ACCEPT;
        if (age(e, t + 3) <= (int64_t)cfg.timeout) return MUST_REFUSE;
        return EITHER;
    }

    int64_t seq_of_position(unsigned position) const {
        int64_t head_position = head_seq % HANDLES;
        int64_t back = (head_position - (int64_t)position + HANDLES) % HANDLES;
        return head_seq - back;
    }

    bool entry_matches(const Entry &e, const Candidate &c, unsigned whole) {
        return c.conn == e.conn && c.slot == e.slot && c.path == ((unsigned)TB_PLANE << 4 | e.path) &&
               c.whole == whole;
    }

    void observe() {
        int64_t n = cycle;
        if (dut->mon_overflow) error("release queue overflow flagged");

        // clear after reset
        bool ready = dut->mon_ready;
        if (!ready) {
            if (dut->room_send || dut->room_rewind || dut->chk_ready || dut->orphan_ready || dut->cand_valid)
                error("port open during the clear");
            if (n - reset_release > CLEAR_CYCLES + 16)
                error("clear not done %lld cycles after reset", (long long)(n - reset_release));
        } else if (!ready_seen) {
            ready_seen = true;
            std::printf("INFO ready %lld cycles after reset\n", (long long)(n - reset_release));
            if (dut->head != 0 || dut->mon_tail != 0) error("head or tail not zero after reset");
        }

        // head and take monitor
        if (dut->head != head_seq % HANDLES)
            error("head %u, model %lld", (unsigned)dut->head, (long long)(head_seq % HANDLES));
        if (dut->mon_head != dut->head) error("mon_head differs from head");
        if (dut->mon_take_valid != in.take) error("mon_take_valid %d, take %d", dut->mon_take_valid, in.take);
        if (in.take) {
            unsigned entry = (unsigned)in.take_rewind << 25 | in.path << 21 | in.conn << 11 | in.slot;
            if (dut->mon_take_handle != dut->head || dut->mon_take_entry != entry)
                error("take monitor: handle %u entry %07x, expected %u %07x", (unsigned)dut->mon_take_handle,
                      (unsigned)dut->mon_take_entry, (unsigned)dut->head, entry);
            if (in.take_rewind ? !dut->room_rewind : !dut->room_send) error("bench took without room");
        }

        // room: never above the model, never below the ring's own tail
        int64_t free_model = HANDLES - (head_seq - tail_seq);
        if (dut->room_send && free_model < 64) error("room_send high with %lld free", (long long)free_model);
        if (dut->room_rewind && free_model < 2) error("room_rewind high with %lld free", (long long)free_model);
        if (!dut->room_send && ready) room_send_low++;
        if (!dut->room_rewind && ready) room_rewind_low++;
        if (dut->mon_tail >= HANDLES) error("tail %u out of range", (unsigned)dut->mon_tail);
        int64_t tail_rtl = seq_of_position(dut->mon_tail);
        if (tail_rtl > tail_seq)
            error("tail %u passed live handle %lld", (unsigned)dut->mon_tail, (long long)(tail_seq % HANDLES));
        if (!mon_tail_history.empty() && tail_rtl < mon_tail_history.back()) error("tail moved back");
        tail_lag_max = std::max(tail_lag_max, tail_seq - tail_rtl);
        if (!cfg.quiet) phase_lag_max = std::max(phase_lag_max, tail_seq - tail_rtl);
        mon_tail_history.push_back(tail_rtl);
        if (mon_tail_history.size() > 3) mon_tail_history.pop_front();
        if (ready && n - reset_release > CLEAR_CYCLES + 24 && mon_tail_history.size() == 3) {
            int64_t free_lagged = HANDLES - (head_seq - mon_tail_history.front());
            if (!dut->room_send && free_lagged >= 64)
                error("room_send low with %lld free by the ring's own tail", (long long)free_lagged);
            if (!dut->room_rewind && free_lagged >= 2)
                error("room_rewind low with %lld free by the ring's own tail", (long long)free_lagged);
        }

        // check answers
        bool answered = false;
        if (!check_expects.empty() && check_expects.front().due == n) {
            CheckExpect expect = check_expects.front();
            check_expects.pop_front();
            answered = true;
            if (!dut->chk_done) {
                error("no check answer for handle %u", expect.handle);
            } else {
                bool ok = false;
                for (const Answer &a : expect.options) {
                    if (a.live != (bool)dut->chk_live) continue;
                    if (a.live && (a.rewind != (bool)dut->chk_rewind || a.conn != dut->chk_conn ||
                                   a.slot != dut->chk_slot))
                        continue;
                    ok = true;
                }
                if (!ok)
                    error("check of handle %u: live %d rewind %d conn %u slot %u, expected live %d rewind %d "
                          "conn %u slot %u",
                          expect.handle, dut->chk_live, dut->chk_rewind, (unsigned)dut->chk_conn,
                          (unsigned)dut->chk_slot, expect.options[0].live, expect.options[0].rewind,
                          expect.options[0].conn, expect.options[0].slot);
            }
        }
        if (dut->chk_done && !answered) error("check answer without a check");
        if (chk_hold && n - chk_since > 2000) error("check waited 2000 cycles");
        if (ready && pending_count == 0 && recent_releases.empty() && in.rel_valid == 0 &&
            n - last_release_cycle > 3 && !dut->chk_ready)
            error("chk_ready low with no release queued");

        // orphan decisions
        bool decided = false;
        if (!orphan_expects.empty() && orphan_expects.front().due == n) {
            OrphanExpect expect = orphan_expects.front();
            orphan_expects.pop_front();
            expect.verdict = orphan_verdict(expect.handle, n - 3);
            decided = true;
            bool accept = dut->mon_orphan_accept, refuse = dut->mon_orphan_refuse;
            if (accept == refuse) {
                error("orphan %u: accept %d refuse %d", expect.handle, accept, refuse);
            } else {
                if (accept && expect.verdict == MUST_REFUSE) {
                    const Entry &e = ring[expect.handle % HANDLES];
                    error("orphan %u accepted (live %d, age %lld, timeout %u)", expect.handle,
                          expect.handle < HANDLES && e.seq != NONE && e.done_cycle == NONE,
                          expect.handle < HANDLES ? (long long)age(e, n) : -1LL, cfg.timeout);
                }
                if (refuse && expect.verdict == MUST_ACCEPT)
                    error("orphan %u refused (age %lld, timeout %u)", expect.handle,
                          (long long)age(ring[expect.handle], n), cfg.timeout);
            }
            if (expect.handle < HANDLES) {
                Entry &e = ring[expect.handle];
                if (accept && e.busy) {
                    orphans_accepted++;
                    e.busy = false;
                    if (e.done_cycle == NONE && !e.pending) {
                        e.pending = true;
                        e.orphan_cycle = n;
                        pending_count++;
                    }
                } else if (e.busy) {
                    orphans_refused++;
                    e.busy = false;
                    if (e.seq != NONE && e.done_cycle == NONE && !e.pending) pool_add(expect.handle);
                }
            } else {
                orphans_refused++;
            }
            if (early_state == EARLY_COMMITTED && expect.handle == early_handle) {
                if (refuse && ring[early_handle].seq == early_seq && ring[early_handle].done_cycle == NONE) {
                    early_refused_live = true;
                    early_refused_handle = early_handle;
                }
                early_state = EARLY_IDLE;
                early_since = n;
            }
            orphan_in_flight = false;
        }
        if ((dut->mon_orphan_accept || dut->mon_orphan_refuse) && !decided) error("orphan decision without orphan");
        if (orphan_hold && n - orphan_since > 5000) error("orphan waited 5000 cycles");

        // done-bit writes
        for (int port = 0; port < 2; port++) {
            if (!(dut->mon_release_valid >> port & 1)) continue;
            unsigned handle = (unsigned)(dut->mon_release_handle >> (14 * port)) & 0x3FFF;
            if (handle >= HANDLES) {
                error("done bit written for handle %u", handle);
                continue;
            }
            Entry &e = ring[handle];
            if (!e.pending) {
                error("done bit written for handle %u with no release (taken %lld, done %lld, orphan %lld)",
                      handle, (long long)e.take_cycle, (long long)e.done_cycle, (long long)e.orphan_cycle);
                continue;
            }
            e.pending = false;
            e.done_cycle = n;
            pending_count--;
        }
        for (int64_t seq = tail_seq; seq < head_seq && seq < tail_seq + 64; seq++) {
            const Entry &e = ring[seq % HANDLES];
            if (e.pending && e.seq == seq && n - std::max(e.release_cycle, e.orphan_cycle) > 2000) {
                error("release of handle %lld not applied in 2000 cycles", (long long)(seq % HANDLES));
                break;
            }
        }

        observe_early(n);
        observe_candidate(n);
        observe_walks(n);

        // accepted check and orphan
        bool check_taken = in.chk_valid && dut->chk_ready;
        std::vector<Answer> check_options;
        if (check_taken) {
            check_options = answer_now(in.chk_handle, n, false);
            checks++;
            if (in.chk_handle < HANDLES && ring[in.chk_handle].release_cycle != NONE &&
                n - ring[in.chk_handle].release_cycle <= 8)
                released_just_before_check++;
        }
        if (in.chk_valid && dut->chk_ready && dut->orphan_ready) error("orphan_ready high beside an accepted check");
        bool orphan_taken = in.orphan_valid && dut->orphan_ready;
        if (orphan_taken) {
            if (orphan_in_flight) error("orphan taken while one is decided");
            orphan_expects.push_back({n + 3, in.orphan_handle, EITHER});
            orphan_in_flight = true;
            orphan_hold = false;
        }

        // events of this cycle
        recent_releases.clear();
        for (int k = 0; k < 6; k++)
            if ((in.rel_valid >> k & 1) && in.rel_handle[k] < HANDLES) recent_releases.push_back(in.rel_handle[k]);
        if (in.rel_valid) last_release_cycle = n;
        if (in.rel_valid == 0x3F) six_release_cycles++;
        if (in.tick) {
            tick_cycles.push_back(n);
            ticks_total++;
            for (int p = 0; p < 16; p++) {
                quiet_min[p] = std::min(quiet_min[p] + 1, 256);
                quiet_max[p] = std::min(quiet_max[p] + 1, 256);
            }
        }
        if (in.take) {
            unsigned position = (unsigned)(head_seq % HANDLES);
            Entry &e = ring[position];
            if (e.seq != NONE && (e.done_cycle == NONE || e.pending)) error("take over live handle %u", position);
            pool_remove(position);
            bool orphan_queued = e.busy;   // an orphan of the last lap may still be queued
            e = Entry();
            e.busy = orphan_queued;
            e.seq = head_seq;
            e.conn = in.conn;
            e.slot = in.slot;
            e.path = in.path;
            e.rewind = in.take_rewind;
            e.take_cycle = n;
            e.take_ticks = ticks_through(n);
            if (!e.busy) pool_add(position);
            head_seq++;
            takes++;
            if (position == HANDLES - 1) wraps++;
            recent_takes.push_back(position);
            if (recent_takes.size() > 3) recent_takes.pop_front();
        }
        for (int p = 0; p < 16; p++) {
            if (in.ack >> p & 1) {
                path_flag &= ~(1u << p);
                quiet_min[p] = quiet_max[p] = 0;
            }
            if (in.send >> p & 1) {
                // first-send rule, with +silence_from_send
                if (silence_from_send && !(path_flag >> p & 1)) quiet_min[p] = quiet_max[p] = 0;
                path_flag |= 1u << p;
            }
        }
        if (check_taken) {
            std::vector<Answer> after = answer_now(in.chk_handle, n, true);
            check_options.insert(check_options.end(), after.begin(), after.end());
            bool any_live = false;
            for (const Answer &a : check_options) any_live |= a.live;
            if (!any_live) checks_dead++;
            check_expects.push_back({n + 4, in.chk_handle, check_options});
            chk_hold = false;
        }
        if (in.lost) {
            if (!lost.open) {
                lost = Walk();
                lost.open = true;
                lost.start = n;
                lost_walks++;
                lost_extended_once = false;
            } else {
                lost_extended_once = true;
                lost_extended++;
            }
            lost.last_pulse = n;
            lost.end = head_seq - (in.take ? 1 : 0);
            lost.end_either = in.take;
        }

        // model tail
        while (tail_seq < head_seq) {
            Entry &e = ring[tail_seq % HANDLES];
            if (e.seq == tail_seq && e.done_cycle == NONE) {
                e.tail_stop = true;
                break;
            }
            tail_seq++;
        }

        // silence timers
        unsigned must = 0, may = 0;
        for (int p = 0; p < 16; p++) {
            if (!(path_flag >> p & 1)) continue;
            if (quiet_min[p] > (int)cfg.silence) must |= 1u << p;
            if (quiet_max[p] > (int)cfg.silence) may |= 1u << p;
        }
        must_history.push_back(must);
        may_history.push_back(may);
        if (must_history.size() > 6) {
            must_history.pop_front();
            may_history.pop_front();
        }

        need_room_history.push_back(in.need_room);
        if (need_room_history.size() > 6) need_room_history.pop_front();
        unsigned occupancy = ((unsigned)dut->mon_head + HANDLES - (unsigned)dut->mon_tail) % HANDLES;
        room_low_history.push_back(occupancy > HANDLES - 192);
        if (room_low_history.size() > 6) room_low_history.pop_front();
    }

    void observe_candidate(int64_t n) {
        Candidate c{(bool)dut->cand_valid, dut->cand_handle, dut->cand_conn, dut->cand_slot,
                    dut->cand_path,        dut->cand_whole,  dut->cand_reason};
        bool taken = c.valid && in.cand_ready;
        if (dut->mon_cand_valid != taken) error("mon_cand_valid %d, handshake %d", dut->mon_cand_valid, taken);
        if (previous_candidate.valid && !previous_held_taken && !(c == previous_candidate))
            error("candidate changed while waiting");
        if (c.valid && (!previous_candidate.valid || previous_held_taken)) candidate_first = n;
        previous_candidate = c;
        previous_held_taken = taken;
        if (!taken) return;
        emitted[c.reason]++;

        if (c.handle >= HANDLES) {
            error("candidate handle %u out of range", c.handle);
            return;
        }
        Entry &e = ring[c.handle];
        if (e.seq == NONE) {
            error("candidate (reason %u) of handle %u, never taken", c.reason, c.handle);
            return;
        }
        if (!entry_matches(e, c, c.reason == SILENCE))
            error("candidate %u reason %u: conn %u slot %u path %02x whole %u, entry %u %u %02x", c.handle, c.reason,
                  c.conn, c.slot, c.path, c.whole, e.conn, e.slot, (unsigned)TB_PLANE << 4 | e.path);

        switch (c.reason) {
        case TIMEOUT: {
            if (e.emitted_timeout) error("handle %u timed out twice", c.handle);
            e.emitted_timeout = true;
            if (e.seq <= last_timeout)
                error("timeout of handle %u out of send order", c.handle);
            if (age(e, candidate_first - 1) <= (int64_t)cfg.timeout)
                error("handle %u timed out at age %lld, timeout %u", c.handle,
                      (long long)age(e, candidate_first - 1), cfg.timeout);
            int64_t aged_index = e.take_ticks + cfg.timeout;
            if (e.done_cycle != NONE && aged_index < (int64_t)tick_cycles.size() &&
                e.done_cycle + 3 < tick_cycles[aged_index])
                error("handle %u timed out although released before it aged", c.handle);
            int skipped = 0;
            for (int64_t seq = last_timeout + 1; seq < e.seq; seq++) {
                const Entry &s = ring[seq % HANDLES];
                if (s.seq == seq && definitely_live(s) && skipped++ == 0)
                    error("timeout walk skipped live handle %lld before %u", (long long)(seq % HANDLES), c.handle);
            }
            if (e.seq > last_timeout) last_timeout = e.seq;
            break;
        }
        case SILENCE: {
            Walk *walk = nullptr;
            for (Walk &w : silence)
                if (w.open && (w.paths >> e.path & 1) && e.seq > w.last && (!walk || w.start < walk->start))
                    walk = &w;
            if (!walk) {
                error("silence candidate %u (path %u) outside any walk", c.handle, e.path);
                break;
            }
            if (e.rewind) error("silence candidate %u is rewind-flagged", c.handle);
            if (e.seq >= walk->end + (walk->end_either ? 1 : 0))
                error("silence candidate %u taken after the walk started", c.handle);
            if (e.done_cycle != NONE && e.done_cycle + 2 < walk->start)
                error("silence candidate %u released before the walk", c.handle);
            int skipped = 0;
            for (int64_t seq = std::max(walk->last + 1, tail_seq); seq < e.seq; seq++) {
                const Entry &s = ring[seq % HANDLES];
                if (s.seq == seq && definitely_live(s) && !s.rewind && (walk->paths >> s.path & 1) &&
                    skipped++ == 0)
                    error("silence walk skipped handle %lld", (long long)(seq % HANDLES));
            }
            walk->last = e.seq;
            walk->emitted++;
            break;
        }
        case LOST: {
            if (!lost.open) {
                error("lost-link candidate %u with no walk", c.handle);
                break;
            }
            if (e.seq <= lost.last) error("lost-link candidate %u out of order", c.handle);
            if (e.seq >= lost.end + (lost.end_either ? 1 : 0))
                error("lost-link candidate %u beyond the head of the pulse", c.handle);
            if (e.done_cycle != NONE && e.done_cycle + 2 < lost.start)
                error("lost-link candidate %u released before the walk", c.handle);
            int skipped = 0;
            for (int64_t seq = std::max(lost.last + 1, tail_seq); seq < e.seq; seq++) {
                const Entry &s = ring[seq % HANDLES];
                if (s.seq == seq && definitely_live(s) && skipped++ == 0)
                    error("lost-link walk skipped handle %lld", (long long)(seq % HANDLES));
            }
            lost.last = e.seq;
            lost.emitted++;
            break;
        }
        case EARLY: {
            if (early_state != EARLY_ISSUED) error("early candidate %u with none issued", c.handle);
            if (!dut->early_pending || dut->early_handle != c.handle)
                error("early candidate %u: early_pending %d early_handle %u", c.handle, dut->early_pending,
                      (unsigned)dut->early_handle);
            if (!e.tail_stop) error("early candidate %u was never the tail", c.handle);
            if (early_refused_live && early_refused_handle == c.handle) early_repeats++;
            early_refused_live = false;
            early_state = EARLY_EMITTED;
            early_since = n;
            early_handle = c.handle;
            early_seq = e.seq;
            early_commit_at = n + 4 + random(40);
            // sometimes the handle's own ACK releases it while the rewind is in flight
            early_release_at = chance(0.3) ? n + 1 + random(3) : NONE;
            if (early_release_at != NONE) early_commit_at += 8;
            break;
        }
        }
    }
    void observe_early(int64_t n) {
        bool pending = dut->early_pending;
        if (pending && !early_pending_previous) {
            if (early_state != EARLY_IDLE)
                error("early rewind issued while one is in flight (state %d)", (int)early_state);
            // Early rewinds run while a send waits for room or while 192 positions or fewer are free
            bool need = false;
            for (bool b : need_room_history) need |= b;
            for (bool b : room_low_history) need |= b;
            need |= in.need_room;
            if (!need) error("early rewind issued without need_room and with more than 192 free");
            early_state = EARLY_ISSUED;
            early_since = n;
        }
        if (in.early_done) {
            if (!pending || dut->early_handle != early_handle)
                error("early commit: early_pending %d early_handle %u, expected %u", pending,
                      (unsigned)dut->early_handle, early_handle);
            early_state = EARLY_COMMITTED;
            early_done_at = n;
            early_since = n;
        }
        if (early_done_at != NONE && n == early_done_at + 2 && pending && early_state == EARLY_COMMITTED)
            error("early_pending still high after its commit");
        if (early_state == EARLY_COMMITTED && tail_seq > early_seq) {
            early_state = EARLY_IDLE;
            early_since = n;
        }
        if (early_state == EARLY_ISSUED && n - early_since > 5000) {
            error("early rewind issued but never offered");
            early_since = n;
        }
        if (!in.need_room || early_state != EARLY_IDLE) need_room_idle_since = n;
        if (n - need_room_idle_since > 3000) {
            error("need_room high for 3000 cycles without an early rewind");
            need_room_idle_since = n;
        }
        early_pending_previous = pending;
    }

    void observe_walks(int64_t n) {
        for (int k = 0; k < 2; k++)
            if (dut->mon_walk >> k & 1) walk_low_since[k] = n;

        // silence walk start
        if (dut->mon_silence_start) {
            unsigned paths = dut->mon_silence_paths;
            unsigned may = 0, must = 0xFFFF;
            for (size_t i = 0; i < may_history.size(); i++) {
                may |= may_history[i];
                must &= must_history[i];
            }
            if (may_history.empty()) must = 0;
            if (paths & ~may) error("silence walk takes paths %04x that are not silent (%04x)", paths, may);
            if (must & ~paths) error("silence walk leaves out silent paths %04x", must & ~paths);
            if (n - walk_low_since[0] == 0 && (dut->mon_walk & 1) && prev_walk_silence)
                error("silence walk started while one runs");
            Walk *slot = nullptr;
            for (Walk &w : silence)
                if (!w.open) slot = &w;
            if (!slot) {
                error("too many silence walks open");
            } else {
                *slot = Walk();
                slot->open = true;
                slot->start = n;
                slot->paths = paths;
                slot->end = head_seq;
                slot->end_either = in.take;
            }
            silence_walks++;
            bool tick_near = !tick_cycles.empty() && n - tick_cycles.back() <= 3;
            for (int p = 0; p < 16; p++) {
                if (!(paths >> p & 1)) continue;
                quiet_min[p] = 0;
                quiet_max[p] = tick_near ? 1 : 0;
            }
        }
        prev_walk_silence = dut->mon_walk & 1;

        // a silent path must start a walk once none runs
        unsigned steady = 0xFFFF;
        for (unsigned m : must_history) steady &= m;
        if (must_history.size() < 6) steady = 0;
        if (steady && n - walk_low_since[0] >= 6 && n - silence_start_seen >= 6 && !dut->mon_silence_start) {
            error("paths %04x silent but no walk starts", steady);
            silence_start_seen = n;
        }
        if (dut->mon_silence_start) silence_start_seen = n;

        // close walks whose candidates have drained
        int64_t latest_start = 0;
        for (Walk &w : silence)
            if (w.open) latest_start = std::max(latest_start, w.start);
        if (any_silence_open() && n - walk_low_since[0] >= 64 && n - latest_start >= 16) {
            for (Walk &w : silence) {
                if (!w.open) continue;
                int missing = 0;
                for (int64_t seq = std::max(w.last + 1, tail_seq); seq < w.end; seq++) {
                    const Entry &s = ring[seq % HANDLES];
                    if (s.seq == seq && definitely_live(s) && !s.rewind && (w.paths >> s.path & 1) &&
                        missing++ == 0)
                        error("silence walk (paths %04x) missed handle %lld", w.paths, (long long)(seq % HANDLES));
                }
                w.open = false;
            }
        }
        if (lost.open && n - walk_low_since[1] >= 64 && n - lost.last_pulse >= 16) {
            int missing = 0;
            for (int64_t seq = std::max(lost.last + 1, tail_seq); seq < lost.end; seq++) {
                const Entry &s = ring[seq % HANDLES];
                if (s.seq == seq && definitely_live(s) && missing++ == 0)
                    error("lost-link walk missed handle %lld", (long long)(seq % HANDLES));
            }
            lost.open = false;
            lost_closed_at = n;
        }
        if (lost.open && n - lost.start > 60000) {
            error("lost-link walk runs for 60000 cycles");
            lost.start = n;
        }
    }
};

}   // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    if (const char *arg = Verilated::commandArgsPlusMatch("seed=")) {
        if (*arg) seed = (uint32_t)std::strtoul(arg + 6, nullptr, 10);
    }
    Bench bench(seed);
    bench.check_withdraw = Verilated::commandArgsPlusMatch("check_withdraw")[0] != 0;
    bench.silence_from_send = Verilated::commandArgsPlusMatch("silence_from_ack")[0] == 0;
    if (const char *arg = Verilated::commandArgsPlusMatch("trace_from=")) {
        if (*arg) bench.trace_from = std::strtoll(arg + 12, nullptr, 10);
    }

    // reset and clear
    bench.reset(5);
    bench.run(CLEAR_CYCLES + 100);

    // mixed traffic with wraps, bursts, checks and orphans
    Config mixed;
    mixed.send = 0.2;
    mixed.rewind = 0.05;
    mixed.release = 0.25;
    mixed.old_bias = 0.4;
    mixed.handback = 0.3;
    mixed.burst = 0.01;
    mixed.check = 0.3;
    mixed.orphan = 0.03;
    mixed.cand_ready = 0.8;
    mixed.tick_min = 80;
    mixed.tick_max = 300;
    mixed.timeout = 5;
    mixed.lost = 0.0002;
    bench.cfg = mixed;
    for (int i = 0; i < 4; i++) {
        bench.run(15000);
        bench.checkpoint("mixed");
    }

    // ageing stopped: no age ticks for a long stretch
    Config frozen = mixed;
    frozen.tick_max = 0;
    bench.cfg = frozen;
    bench.run(20000);
    bench.checkpoint("frozen");

    // reset with a live ring
    bench.cfg = mixed;
    bench.run(3000);
    bench.reset(3);
    bench.run(CLEAR_CYCLES + 50);
    bench.checkpoint("after-reset");

    // full ring: room levels, early rewinds, orphans of skipped ones
    Config full;
    full.send = 0.2;
    full.rewind = 0.06;
    full.release = 0.05;
    full.old_bias = 0.0;
    full.handback = 0.2;
    full.burst = 0.004;
    full.check = 0.3;
    full.orphan = 0.01;
    full.cand_ready = 0.8;
    full.tick_min = 200;
    full.tick_max = 400;
    full.timeout = 250;
    bench.cfg = full;
    bench.run(90000);
    bench.checkpoint("full");

    // lost-link walks over a busy ring
    bench.reset(2);
    bench.run(CLEAR_CYCLES + 50);
    Config lost = mixed;
    lost.timeout = 40;
    lost.release = 0.2;
    lost.old_bias = 0.2;
    lost.lost = 0.01;
    lost.cand_ready = 0.7;
    bench.cfg = lost;
    bench.run(30000);
    bench.checkpoint("lost");

    // path silence
    bench.reset(2);
    bench.run(CLEAR_CYCLES + 50);
    Config silent = mixed;
    silent.timeout = 12;
    silent.silence = 4;
    silent.rewind = 0.15;
    silent.path_event = 0.004;
    silent.path_mask = 0xFFFF;
    silent.lost = 0.00005;
    bench.cfg = silent;
    bench.run(50000);
    bench.checkpoint("silence");

    // orphans at every age
    Config orphan = mixed;
    orphan.timeout = 3;
    orphan.orphan = 0.2;
    orphan.release = 0.2;
    orphan.tick_min = 80;
    orphan.tick_max = 120;
    bench.cfg = orphan;
    bench.run(20000);
    bench.checkpoint("orphan");

    bench.summary();
    if (bench.errors) {
        std::printf("FAIL tb_ringtest: %d errors\n", bench.errors);
        return 1;
    }
    std::printf("PASS tb_ringtest\n");
    return 0;
}
