#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#include "checker.h"
#include "fabric.h"
#include "link_model.h"
#include "pin_events.h"
#include "qspi_host.h"
#include "sram_model.h"
#include "trace_reader.h"
#include "tracker_model.h"

using namespace tb;

namespace {

// PLL SCHEDULE
// Each EHXPLLL instance registers itself. Once it has measured CLKI, its outputs are driven
// from here, so every clock edge of the design falls on an exact femtosecond.
struct Pll {
    std::string name;
    svScope scope = nullptr;
    bool running = false;
    uint64_t start = 0, lock_at = 0;
    unsigned __int128 numerator = 0;   // T_in * CLKI_DIV, fs
    uint64_t denominator = 1;          // 16 * CLKFB_DIV * feedback divider
    unsigned div[4] = {}, phase[4] = {}, enabled = 0;
    uint64_t count[4] = {}, next[4] = {};
    unsigned level = 0;
    bool locked = false;
    bool lock_pending = false;        // LOCK rises at lock_at
    bool unlocked = false;            // LOCK held low by the trace
    std::deque<std::pair<uint64_t, bool>> unlock_changes;

    uint64_t edge_at(unsigned output, uint64_t k) const
    {
        unsigned __int128 units = 2 * uint64_t(phase[output]) + k * 8 * uint64_t(div[output]);
        return start + uint64_t(units * numerator / denominator);
    }
    uint64_t next_time() const
    {
        if (!running) return kNever;
        uint64_t t = lock_pending ? lock_at : kNever;
        if (!unlock_changes.empty()) t = std::min(t, unlock_changes.front().first);
        for (unsigned o = 0; o < 4; o++)
            if ((enabled >> o) & 1) t = std::min(t, next[o]);
        return t;
    }
};

std::vector<Pll> plls;
uint64_t now_fs = 0;
uint64_t lock_delay_fs = 2000ull * kFsPerNs;

void fire_pll(Pll& pll, uint64_t t)
{
    for (unsigned o = 0; o < 4; o++) {
        if (!((pll.enabled >> o) & 1) || pll.next[o] != t) continue;
        pll.level ^= 1u << o;
        pll.count[o]++;
        pll.next[o] = pll.edge_at(o, pll.count[o]);
    }
    while (!pll.unlock_changes.empty() && pll.unlock_changes.front().first <= t) {
        pll.unlocked = pll.unlock_changes.front().second;
        pll.unlock_changes.pop_front();
    }
    if (pll.lock_pending && t >= pll.lock_at) pll.lock_pending = false;
    pll.locked = !pll.lock_pending && !pll.unlocked;
    svSetScope(pll.scope);
    svBitVecVal level = pll.level;
    tb_pll_drive(&level, pll.locked);
}

}  // namespace

// DPI
extern "C" int tb_pll_register(const char* name)
{
    Pll pll;
    pll.name = name;
    pll.scope = svGetScope();
    plls.push_back(pll);
    return int(plls.size() - 1);
}

extern "C" void tb_pll_start(int id, long long period_ps, int clki_div, int clkfb_div, int feedback_div, int div_op,
                             int div_os, int div_os2, int div_os3, int phase_op, int phase_os, int phase_os2,
                             int phase_os3, int enabled)
{
    Pll& pll = plls.at(size_t(id));
    pll.running = true;
    pll.start = now_fs;
    pll.lock_at = now_fs + lock_delay_fs;
    pll.numerator = (unsigned __int128)(uint64_t(period_ps) * 1000) * unsigned(clki_div);
    pll.denominator = 16ull * unsigned(clkfb_div) * unsigned(feedback_div);
    int divs[4] = {div_op, div_os, div_os2, div_os3};
    int phases[4] = {phase_op, phase_os, phase_os2, phase_os3};
    pll.enabled = unsigned(enabled);
    for (unsigned o = 0; o < 4; o++) {
        pll.div[o] = unsigned(divs[o]);
        pll.phase[o] = unsigned(phases[o]);
        pll.count[o] = 0;
        pll.next[o] = pll.edge_at(o, 0);
        if (((pll.enabled >> o) & 1) && (divs[o] < 1 || divs[o] > 128)) {
            fprintf(stderr, "FAIL: %s output %u divider %d is out of range\n", pll.name.c_str(), o, divs[o]);
            exit(2);
        }
    }
    pll.level = 0;
    pll.locked = false;
    pll.lock_pending = true;
}

extern "C" void tb_pll_stop(int id)
{
    Pll& pll = plls.at(size_t(id));
    pll.running = false;
    pll.locked = false;
    pll.level = 0;
    svSetScope(pll.scope);
    svBitVecVal level = 0;
    tb_pll_drive(&level, 0);
}

namespace {

// SAMPLING
uint64_t wide_bits(const uint32_t* words, unsigned lsb, unsigned width)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = lsb + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

void capture(const Vtb_top& top, CoreSample& s)
{
    s.core_rst = top.core_rst;
    s.tx_rst_left = top.tx_rst_left;
    s.tx_rst_right = top.tx_rst_right;
    s.peer_retrain = top.peer_retrain;
    s.steer_bank_valid = top.steer_bank_valid;
    s.tx_upd_valid = top.tx_upd_valid;
    s.tx_upd_ready = top.tx_upd_ready;
    s.tx_req_valid = top.tx_req_valid;
    s.tx_req_ready = top.tx_req_ready;
    s.tx_queue_rst = top.tx_queue_rst;
    for (unsigned k = 0; k < 4; k++) s.tx_upd_payload[k] = wide_bits(top.tx_upd_payload.data(), 36 * k, 36);
    s.link_up = top.link_up;
    s.route_live = top.route_live;
    s.link_dead = top.link_dead;
    s.link_lost = top.link_lost;
    s.fifo_xoff = top.fifo_xoff;
    s.peer_xoff = top.peer_xoff;
    s.send_training = top.send_training;
    s.bank_ready = top.bank_ready;
    s.units_ready = top.units_ready;
    s.miss_xoff = top.miss_xoff;
    s.miss_count = top.miss_count;
    s.ev_valid = top.ev_valid;
    s.ev_ready = top.ev_ready;
    for (unsigned k = 0; k < 4; k++) s.ev_data[k] = wide_bits(top.ev_data.data(), 64 * k, 64);
    s.steer_take = top.mon_steer_take;
    for (unsigned k = 0; k < 4; k++) {
        s.steer_outcome[k] = (top.mon_steer_outcome >> (2 * k)) & 3;
        s.steer_edge[k] = uint32_t(wide_bits(top.mon_steer_edge.data(), 24 * k, 24));
        s.steer_line[k] = (top.mon_steer_line >> (5 * k)) & 31;
    }
    s.alloc_valid = top.alloc_valid;
    s.alloc_line = top.alloc_line;
    s.alloc_conn = top.alloc_conn;
    s.edge_valid = top.edge_valid;
    s.edge_line = top.edge_line;
    s.edge_psn = top.edge_psn;
    s.bank_valid = top.mon_bank_valid;
    for (unsigned i = 0; i < 11; i++) s.bank_op[i] = top.mon_bank_op[i];
    for (unsigned b = 0; b < 4; b++) {
        s.decision[b] = (top.mon_bank_decision >> (4 * b)) & 15;
        s.old_data[b] = uint32_t(wide_bits(top.mon_bank_old.data(), 29 * b, 29));
        s.new_data[b] = uint32_t(wide_bits(top.mon_bank_new.data(), 29 * b, 29));
        s.ecc[b] = (top.mon_bank_ecc >> (2 * b)) & 3;
    }
    s.ack_valid = top.ack_valid;
    s.release_valid = top.release_valid;
    for (unsigned b = 0; b < 4; b++) {
        s.ack_line[b] = (top.ack_line >> (5 * b)) & 31;
        s.ack_link[b] = (top.ack_link >> (2 * b)) & 3;
        s.release_ring[b] = (top.release_ring >> (2 * b)) & 3;
        s.release_handle[b] = unsigned((top.release_handle >> (14 * b)) & 0x3FFF);
    }
    s.scan_read = top.mon_scan_read;
    s.scan_read_line = top.mon_scan_read_line;
    s.sweep = top.mon_sweep;
    s.sweep_line = top.mon_sweep_line;
    s.sweep_old = top.mon_sweep_old;
    s.sweep_new = top.mon_sweep_new;
    s.sweep_link = top.mon_sweep_link;
    s.upd_valid = top.upd_valid;
    s.upd_ready = top.upd_ready;
    s.upd_conn = top.upd_conn;
    s.upd_psn = top.upd_psn;
    s.upd_link = top.upd_link;
    s.route = top.mon_route;
    s.route_link = top.mon_route_link;
    s.route_payload = top.mon_route_payload;

    s.park_xoff = top.park_xoff;
    s.xoff_to_peer = top.xoff_to_peer;
    s.need_room = top.need_room;
    s.send_held = top.send_held;
    s.line_behind = top.line_behind;
    s.rw_valid = top.mon_rw_valid;
    s.rw_parked = top.mon_rw_parked;
    s.rw_direct = top.mon_rw_direct;
    s.check_issue = top.check_issue;
    for (unsigned i = 0; i < 3; i++) s.rw_op[i] = top.mon_rw_op[i];
    s.mb_pop = top.mb_pop;
    for (unsigned i = 0; i < 3; i++) s.mb_pop_op[i] = top.mb_pop_op[i];
    s.mb_take = top.drain_decide;
    for (unsigned i = 0; i < 3; i++) s.mb_op[i] = top.drain_op[i];
    s.drain_action = top.drain_action;
    s.direct_pop = top.direct_pop;
    for (unsigned i = 0; i < 3; i++) s.direct_pop_op[i] = top.direct_pop_op[i];
    s.direct_take = top.direct_decide;
    s.sp_valid = top.sp_mon_valid;
    for (unsigned i = 0; i < 3; i++) s.sp_op[i] = top.sp_mon_op[i];
    s.sp_decision = top.sp_mon_decision;
    s.sp_ecc = top.sp_mon_ecc;
    s.sp_window = top.sp_mon_window;
    s.sp_old = top.sp_mon_old;
    s.sp_new = top.sp_mon_new;
    s.tick = top.tick;
    s.age_tick = top.age_tick;
    s.take_valid = top.take_valid;
    s.take_rewind = top.take_rewind;
    for (unsigned r = 0; r < 4; r++) {
        s.head[r] = unsigned((top.ring_head >> (14 * r)) & 0x3FFF);
        s.take_conn[r] = unsigned((top.take_conn >> (10 * r)) & 0x3FF);
        s.take_slot[r] = unsigned((top.take_slot >> (11 * r)) & 0x7FF);
        s.take_path[r] = (top.take_path >> (4 * r)) & 15;
        s.cand_handle[r] = unsigned((top.cand_handle >> (14 * r)) & 0x3FFF);
        s.cand_conn[r] = unsigned((top.cand_conn >> (10 * r)) & 0x3FF);
        s.cand_slot[r] = unsigned((top.cand_slot >> (11 * r)) & 0x7FF);
        s.cand_path[r] = (top.cand_path >> (6 * r)) & 63;
        s.cand_reason[r] = (top.cand_reason >> (2 * r)) & 3;
        s.silence_paths[r] = unsigned((top.silence_paths >> (16 * r)) & 0xFFFF);
    }
    s.ring_release = top.ring_release;
    for (unsigned i = 0; i < 8; i++)
        s.ring_release_handle[i] = unsigned(wide_bits(top.ring_release_handle.data(), 14 * i, 14));
    s.cand_take = top.cand_take;
    s.cand_push = top.cand_push;
    s.cand_whole = top.cand_whole;
    s.silence_start = top.silence_start;
    s.path_send = top.path_send;
    s.path_ack = top.path_ack;
    s.lost_walk = top.lost_walk;
    s.rx_write_reset = top.rx_write_reset;
    s.mark_pulse = top.mark_pulse;
    s.map_remove = top.map_remove_valid;
    s.map_remove_line = top.map_remove_line;
    s.map_insert = top.map_insert_valid;
    s.map_insert_line = top.map_insert_line;
    s.map_insert_conn = top.map_insert_conn;
    s.map_insert_edge = top.map_insert_edge;
    s.evict_start = top.mon_evict_start;
    s.evict_end = top.mon_evict_end;
    s.evict_line = top.mon_evict_line;
    s.route_ring = top.mon_route_ring;
    s.route_handle = top.mon_route_handle;
    s.route_moved = top.mon_route_moved;
    s.route_from = top.mon_route_from;
    s.route_refresh = top.route_refresh;
    s.ref_take = top.ref_take;
    s.ref_conn = top.ref_conn;
    s.ref_psn = top.ref_psn;
    s.route_preferred = top.route_preferred;
    s.check = top.mon_check;
    s.check_keep = top.mon_check_keep;
    s.check_link = top.mon_check_link;
    s.check_ring = top.mon_check_ring;
    s.check_handle = top.mon_check_handle;
    s.check_payload = top.mon_check_payload;
    s.lost_take = top.lost_take;
    s.lost_valid = top.lost_valid;
    s.lost_ready = top.lost_ready;
    for (unsigned i = 0; i < 3; i++) s.lost_op[i] = top.lost_op[i];
    s.lost_drop = top.lost_drop;
    for (unsigned i = 0; i < 3; i++) s.lost_drop_op[i] = top.lost_drop_op[i];
    s.lost_window = top.lost_window;
}

// Rising edges of one clock, for its mean frequency while it runs. Gaps longer than 20 ns are
// clock stops and are left out.
struct ClockMeter {
    uint64_t last = 0, running = 0, periods = 0;
    void rise(uint64_t t)
    {
        if (last && t - last < 20 * kFsPerNs) {
            running += t - last;
            periods++;
        }
        last = t;
    }
    double mhz() const { return periods ? double(periods) * 1e9 / double(running) : 0.0; }
};

struct Options {
    std::string trace;
    uint64_t seed = 0;
    bool seed_given = false;
    double timeout_s = 900;
    double startup_us = 200;
    bool verbose = false;
    unsigned errors = 20;
    std::string report;
    std::string vcd;
    std::string coverage;
    std::vector<std::string> settings;
    double vcd_from_us = 0, vcd_to_us = 0;
};

void usage()
{
    fprintf(stderr,
            "usage: tb_sim --trace <file> [--seed <n>] [--timeout <s>] [--startup <us>] [--report <file>] "
            "[--set key=value] [--errors <n>] [--verbose] [--coverage <file>] [--vcd <file> --vcd-from <us> "
            "--vcd-to <us>]\n");
    exit(2);
}

double setting(const Trace& trace, const char* key, double fallback)
{
    auto it = trace.settings.find(key);
    if (it == trace.settings.end()) return fallback;
    char* end = nullptr;
    double value = strtod(it->second.c_str(), &end);
    if (!end || *end) {
        fprintf(stderr, "FAIL: %s: bad value for set %s\n", trace.path.c_str(), key);
        exit(2);
    }
    return value;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (arg == "--trace") options.trace = value();
        else if (arg == "--seed") {
            options.seed = strtoull(value().c_str(), nullptr, 0);
            options.seed_given = true;
        } else if (arg == "--timeout") options.timeout_s = atof(value().c_str());
        else if (arg == "--startup") options.startup_us = atof(value().c_str());
        else if (arg == "--report") options.report = value();
        else if (arg == "--set") options.settings.push_back(value());
        else if (arg == "--verbose") options.verbose = true;
        else if (arg == "--errors") options.errors = unsigned(atoi(value().c_str()));
        else if (arg == "--vcd") options.vcd = value();
        else if (arg == "--coverage") options.coverage = value();
        else if (arg == "--vcd-from") options.vcd_from_us = atof(value().c_str());
        else if (arg == "--vcd-to") options.vcd_to_us = atof(value().c_str());
        else if (arg.rfind("+", 0) == 0) continue;
        else usage();
    }
    if (options.trace.empty()) usage();

    // TRACE
    Trace trace;
    std::vector<PinEvent> pins;
    std::string error;
    if (!read_trace_with_pins(options.trace, &trace, &pins, &error)) {
        fprintf(stderr, "FAIL: %s\n", error.c_str());
        return 2;
    }
    for (const std::string& text : options.settings) {
        size_t eq = text.find('=');
        if (eq == std::string::npos || eq == 0) {
            fprintf(stderr, "FAIL: --set needs key=value, got %s\n", text.c_str());
            return 2;
        }
        trace.settings[text.substr(0, eq)] = text.substr(eq + 1);
    }
    uint64_t seed = options.seed_given ? options.seed : uint64_t(setting(trace, "seed", 1));
    uint64_t drain = uint64_t(setting(trace, "drain", 20000) * kFsPerNs);
    double reaction_ns = setting(trace, "reaction", 0);
    lock_delay_fs = uint64_t(setting(trace, "pll_lock", 2000) * kFsPerNs);

    // TIMERS
    // A trace that sets a timer has every timer written over the host port before its traffic, and
    // again after each core reset, which returns the registers to their defaults.
    struct Timer {
        const char* key;
        unsigned address;
        unsigned fallback, low, high;
    };
    const Timer timers[] = {{"tick", 0x10, 4, 1, 64},       {"handle", 0x11, 25, 2, 255}, {"silence", 0x12, 50, 2, 255},
                            {"trail", 0x13, 50, 2, 255},    {"refresh", 0x14, 250, 2, 255}, {"park", 0x15, 25, 1, 255},
                            {"evict", 0x16, 11, 1, 255}};
    unsigned timer_value[7];
    bool timers_set = false;
    for (unsigned i = 0; i < 7; i++) {
        timers_set = timers_set || trace.settings.count(timers[i].key);
        double value = setting(trace, timers[i].key, timers[i].fallback);
        if (value < timers[i].low || value > timers[i].high || value != floor(value)) {
            fprintf(stderr, "FAIL: %s: set %s=%g is outside %u to %u\n", trace.path.c_str(), timers[i].key, value,
                    timers[i].low, timers[i].high);
            return 2;
        }
        timer_value[i] = unsigned(value);
    }
    uint64_t tick_fs = uint64_t(timer_value[0]) * 1000 * kFsPerNs;
    unsigned tick_now = timer_value[0], handle_now = timer_value[1], refresh_now = timer_value[4];

    // MODEL AND CHECKER
    // The model's own latency check has no notion of held updates, so it is left to the checker
    // whenever a trace disturbs a link.
    bool timeout_units = setting(trace, "timeout_units", 1) != 0;
    tracker::ModelConfig model_config;
    model_config.update_latency_limit = trace.windows.empty() && pins.empty() ? 1500ull * kFsPerNs : 0;
    model_config.errors_printed = options.errors;
    model_config.timeout_units = timeout_units;
    model_config.release_records = timeout_units;
    model_config.handle_timeout = timer_value[1];
    model_config.path_silence = timer_value[2];
    model_config.trail_timeout = timer_value[3];
    model_config.edge_refresh = timer_value[4];
    model_config.park_age = timer_value[5];
    model_config.evict_idle = timer_value[6];

    // A due walk, timeout or backstop may be two ticks late, and a walker's pass over the ring
    // (1,024 cycles, 12.8 us) on top.
    model_config.timeout_slack_ticks = 2 + unsigned((12800 + 1000 * timer_value[0] - 1) / (1000 * timer_value[0]));
    model_config.credits = 8;
    model_config.record_lag_edges = 16;
    model_config.rx_entry_time = uint64_t(setting(trace, "rx_entry", 400) * kFsPerNs);
    std::vector<std::unique_ptr<tracker::TrackerModel>> models;
    models.emplace_back(new tracker::TrackerModel(model_config));
    tracker::TrackerModel& model = *models.front();
    tracker::ModelConfig live_timers = model_config;
    CheckerOptions checker_options;
    checker_options.latency_limit = uint64_t(setting(trace, "latency", 1500) * kFsPerNs);
    checker_options.verbose = options.verbose;
    checker_options.errors_printed = options.errors;
    checker_options.timeout_units = timeout_units;
    Checker checker(&model, &trace, checker_options);
    checker.set_model_factory([&]() {
        live_timers = model_config;
        models.emplace_back(new tracker::TrackerModel(model_config));
        return models.back().get();
    });
    for (const PinEvent& pin : pins) checker.add_pin_event(pin);

    // TICK, HANDLE_TIMEOUT and PARK_AGE in the core, for the checks of handle timeouts against their
    // takes and of the parked-age XOFF
    const uint64_t default_tick = uint64_t(timers[0].fallback) * 1000 * kFsPerNs;
    uint64_t core_tick = default_tick;
    unsigned core_handle = timers[1].fallback, core_park = timers[5].fallback;
    checker.note_timers(0, core_tick, core_handle, core_park);

    // ENGINES AND FABRIC
    FabricConfig fabric_config;
    fabric_config.request_delay = uint64_t(setting(trace, "reqdelay", 500) * kFsPerNs);
    fabric_config.lost_bound = uint64_t(setting(trace, "lostbound", 1000000) * kFsPerNs);
    fabric_config.tick = tick_fs;
    fabric_config.handle_timeout = timer_value[1];
    fabric_config.edge_refresh = timer_value[4];
    fabric_config.seed = seed * 13 + 5;
    Fabric fabric(&trace, fabric_config, [&](const std::string& text) { checker.fail("%s", text.c_str()); });
    checker.set_fabric(&fabric);
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const int ppm[4] = {-100, -30, 40, 100};
    std::vector<std::unique_ptr<Engine>> engines;
    for (unsigned k = 0; k < 4; k++) {
        EngineConfig config;
        config.ppm = int(setting(trace, ("ppm" + std::to_string(k)).c_str(), ppm[k]));
        for (unsigned l = 0; l < kInLanes; l++) config.skew[l] = int(random() % 9) - 4;
        config.phase = 0.2 + 0.6 * unit(random);
        config.start = uint64_t(unit(random) * 4000.0 * 1000.0);
        double reaction = reaction_ns > 0 ? reaction_ns : 600.0 + 400.0 * unit(random);
        config.reaction = uint64_t(reaction * kFsPerNs) - 32 * kFsPerNs;
        config.seed = random();
        engines.emplace_back(new Engine(k, config, &checker));
        engines.back()->set_fabric(&fabric);
        fabric.attach(k, engines.back().get());
        checker.attach(k, engines.back().get());
        if (options.verbose)
            fprintf(stderr, "link %u: %+d ppm, skew %d %d %d %d %d, phase %.2f, reaction %.0f ns\n", k, config.ppm,
                    config.skew[0], config.skew[1], config.skew[2], config.skew[3], config.skew[4], config.phase,
                    reaction);
    }

    // DESIGN
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
    top->ref_clk = 0;
    top->reset_n = 0;
    top->rx_clk_p = 0;
    top->rx_lane_p = 0;
    top->qspi_sck = 0;
    top->qspi_cs_n = 1;
    top->qspi_io = 0;
    top->inject_valid = 0;
    top->eval();

    // SRAM AND HOST
    SramModel sram(SramTiming(), seed * 7 + 3);
    sram.set_background(uint64_t(setting(trace, "sramseed", 0)));
    sram.log_accesses(true);
    QspiHost host;
    bool timers_pending = timers_set;
    bool prev_core_rst = true;
    unsigned host_reads = 0, host_writes = 0, health_reads = 0;
    struct Inject {
        uint64_t t;
        const WordFlip* flip;
    };
    std::vector<Inject> injects;
    size_t inject_next = 0;
    bool inject_armed = false;

    // Scrub checks, armed by a trace that writes SCRUB_INTERVAL. An eviction writes the words of the
    // connection that leaves its line, which may still be mapped, so writes of that connection are
    // allowed until 2 us after the eviction.
    constexpr unsigned kScrubInterval = 0x0017;
    constexpr uint64_t kEvictGrace = 2000 * kFsPerNs;
    bool scrub_checks = false;
    std::map<int, const HostAccess*> ranged_reads;
    for (const HostAccess& access : trace.host) {
        if (access.write && access.address == kScrubInterval) scrub_checks = true;
        if (access.range) ranged_reads[access.line] = &access;
    }
    sram.watch_order(scrub_checks);
    uint64_t evict_seen = kNever;
    size_t check_next = 0;
    unsigned pin_checks = 0, cached_writes = 0;

    // Waveforms need the build with tracing. The window is in microseconds after the traffic origin.
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> vcd;
    if (!options.vcd.empty()) {
        context->traceEverOn(true);
        vcd = std::make_unique<VerilatedVcdC>();
        top->trace(vcd.get(), 99);
        vcd->open(options.vcd.c_str());
    }
#else
    if (!options.vcd.empty()) {
        fprintf(stderr, "FAIL: this build has no waveform support\n");
        return 2;
    }
#endif

    const uint64_t ref_half = 20000ull * 1000;       // 25 MHz
    const uint64_t reset_release = 1000ull * kFsPerNs;
    uint64_t next_ref = ref_half;
    bool reset_done = false;
    std::deque<std::pair<uint64_t, bool>> reset_changes;   // RESET_N levels from the trace

    CoreSample before, last;
    bool prev_core = false;
    unsigned prev_rx = 0, prev_tx_clk_pins = 0;
    bool prev_tx_left = false, prev_tx_right = false;
    unsigned rx_valid = 0, rx_good = 0, rx_event = 0;
    unsigned tx_valid = 0;
    uint64_t tx_frame[4] = {};
    unsigned tx_discard = 0;
    uint64_t tx_discard_payload[4] = {};
    uint64_t edge = 0;
    unsigned banks_seen = 0;
    uint64_t origin = kNever, stop = kNever;
    const uint64_t kSettle = 20000 * kFsPerNs;
    bool closing = false;
    const uint64_t startup_limit = uint64_t(options.startup_us * 1000) * kFsPerNs;
    auto wall_start = std::chrono::steady_clock::now();
    bool timed_out = false;
    uint64_t steps = 0;
    ClockMeter core_meter, left_meter, right_meter, rx_meter[4];

    while (true) {
        // next time step
        uint64_t t = next_ref;
        if (!reset_done) t = std::min(t, reset_release);
        if (!reset_changes.empty()) t = std::min(t, reset_changes.front().first);
        for (const Pll& pll : plls) t = std::min(t, pll.next_time());
        for (auto& e : engines) t = std::min(t, e->next_time());
        t = std::min(t, sram.next_time());
        t = std::min(t, host.next_time());
        // At the end, the run continues until the payloads already routed are at the pins.
        if (t >= stop) {
            if (!closing) {
                closing = true;
                checker.close();
            }
            if (checker.settled() || t >= stop + kSettle) break;
        }
        if (origin == kNever && t > startup_limit) break;
        now_fs = t;

        bool pll_fired = false;
        unsigned rx_fired = 0;
        if (t == next_ref) {
            top->ref_clk = !top->ref_clk;
            next_ref += ref_half;
        }
        if (!reset_done && t == reset_release) {
            top->reset_n = 1;
            reset_done = true;
        }
        while (!reset_changes.empty() && reset_changes.front().first == t) {
            top->reset_n = reset_changes.front().second;
            reset_changes.pop_front();
        }
        for (Pll& pll : plls) {
            if (pll.next_time() == t) {
                fire_pll(pll, t);
                pll_fired = true;
            }
        }
        unsigned rx_clk_pins = top->rx_clk_p;
        unsigned rx_lanes = top->rx_lane_p;
        for (unsigned k = 0; k < 4; k++) {
            Engine& e = *engines[k];
            if (e.next_time() != t) continue;
            e.fire(t);
            rx_fired |= 1u << k;
            rx_clk_pins = (rx_clk_pins & ~(1u << k)) | (unsigned(e.clock_pin()) << k);
            rx_lanes = (rx_lanes & ~(0x1Fu << (5 * k))) | (e.lane_pins() << (5 * k));
        }
        top->rx_clk_p = rx_clk_pins;
        top->rx_lane_p = rx_lanes;

        if (pll_fired) {
            capture(*top, before);
            tx_valid = top->mon_tx_frame_valid;
            for (unsigned k = 0; k < 4; k++) tx_frame[k] = wide_bits(top->mon_tx_frame.data(), 48 * k, 48);
            tx_discard = top->mon_tx_req_discard;
            for (unsigned k = 0; k < 4; k++)
                tx_discard_payload[k] = wide_bits(top->mon_tx_req_discard_payload.data(), 36 * k, 36);
        }
        if (rx_fired) {
            rx_valid = top->mon_rx_frame_valid;
            rx_good = top->mon_rx_frame_good;
            rx_event = top->mon_rx_frame_event;
        }

        if (host.next_time() == t) {
            host.step(t, top->qspi_io__out & top->qspi_io__en);
            top->qspi_sck = host.sck();
            top->qspi_cs_n = host.cs_n();
            top->qspi_io = host.drive();
            for (const QspiHost::Result& r : host.take_results()) {
                (r.write ? host_writes : host_reads)++;
                if (r.write && (r.address == 0x10 || r.address == 0x11 || r.address == 0x15)) {
                    const Timer& timer = timers[r.address - 0x10];
                    unsigned value = std::min(std::max(r.value, timer.low), timer.high);
                    if (r.address == 0x10) core_tick = uint64_t(value) * 1000 * kFsPerNs;
                    if (r.address == 0x11) core_handle = value;
                    if (r.address == 0x15) core_park = value;
                    checker.note_timers(t, core_tick, core_handle, core_park);
                }
                if (!r.line) continue;

                // The fabric's request bounds and the model's timers follow the timer registers written
                // by the trace, from the edge at which the host sees the write done. The core takes the
                // value a few cycles later, so a trace only lowers a timer while handles are live.
                if (r.write && r.address >= 0x10 && r.address <= 0x16) {
                    const Timer& timer = timers[r.address - 0x10];
                    unsigned value = std::min(std::max(r.value, timer.low), timer.high);
                    if (r.address == 0x10) tick_now = value;
                    if (r.address == 0x11) handle_now = value;
                    if (r.address == 0x14) refresh_now = value;
                    fabric.set_timers(uint64_t(tick_now) * 1000 * kFsPerNs, handle_now, refresh_now);
                    live_timers.handle_timeout = handle_now;
                    if (r.address == 0x12) live_timers.path_silence = value;
                    if (r.address == 0x13) live_timers.trail_timeout = value;
                    if (r.address == 0x14) live_timers.edge_refresh = value;
                    if (r.address == 0x15) live_timers.park_age = value;
                    if (r.address == 0x16) live_timers.evict_idle = value;
                    live_timers.timeout_slack_ticks = 2 + (12800 + 1000 * tick_now - 1) / (1000 * tick_now);
                    checker.set_timers(live_timers);
                    char note[120];
                    snprintf(note, sizeof note, "host             %s set to %u by trace line %d", timer.key, value, r.line);
                    checker.add_note(note);
                }
                char text[200];
                snprintf(text, sizeof text, "qspi %s 0x%04x %s 0x%08x at %.3f us (trace line %d)",
                         r.write ? "write" : "read", r.address, r.write ? "with" : "gave", r.value,
                         double(r.start - std::min(r.start, origin)) / 1e9, r.line);
                checker.add_note(std::string("host             ") + text);
                // A read during a core reset answers 0xFF and all ones, which a trace may expect.
                bool answered = r.response == 0 || (r.response == 0xFF && r.expected == 0xFFFFFFFFu);
                if (!r.write && r.check && (!answered || r.value != r.expected))
                    checker.fail("qspi read of 0x%04x (trace line %d): response 0x%02x, data 0x%08x, expected 0x%08x",
                                 r.address, r.line, r.response, r.value, r.expected);
                auto ranged = ranged_reads.find(r.line);
                if (!r.write && ranged != ranged_reads.end()) {
                    const HostAccess& access = *ranged->second;
                    if (r.response != 0 || r.value < access.value || r.value > access.high)
                        checker.fail("qspi read of 0x%04x (trace line %d): response 0x%02x, data 0x%08x, expected "
                                     "0x%08x to 0x%08x", r.address, r.line, r.response, r.value, access.value,
                                     access.high);
                }

                // A path health counter read with no value in the trace is compared with the counts of
                // the records, which a trace reads only while no event is on its way.
                if (!r.write && !r.check && r.address >= 0x0A00 && r.address < 0x0C00 && (r.address & 7) < 4) {
                    static const char* const kField[4] = {"sends", "ACKs", "timeouts", "rewinds"};
                    unsigned path = (r.address >> 3) & 63, field = r.address & 7;
                    uint32_t counted = checker.path_count(path, field);
                    health_reads++;
                    if (r.response != 0 || r.value != counted)
                        checker.fail("qspi read of 0x%04x (trace line %d): path %u %s 0x%08x, response 0x%02x, the "
                                     "records count 0x%08x", r.address, r.line, path, kField[field], r.value,
                                     r.response, counted);
                }
            }
        }
        top->sram_dq = sram.dq(t);

        context->time(t / 1000);
        top->eval();

        SramPins sram_pins;
        sram_pins.k = top->sram_k;
        sram_pins.ce_n = top->sram_ce_n;
        sram_pins.we_n = top->sram_we_n;
        sram_pins.adv_ld_n = top->sram_adv_ld_n;
        sram_pins.oe_n = top->sram_oe_n;
        sram_pins.cen_n = top->sram_cen_n;
        sram_pins.zz = top->sram_zz;
        sram_pins.addr = top->sram_addr;
        sram_pins.bw_n = top->sram_bw_n;
        sram_pins.dq_out = top->sram_dq__out;
        sram_pins.dq_drive = top->sram_dq__en;
        sram.observe(t, sram_pins);
        for (const SramModel::Access& access : sram.take_accesses())
            checker.on_sram_access(access.t, access.addr, access.write);
        steps++;

        // scrub checks: no SRAM write of a cached connection other than by its eviction
        if (scrub_checks) {
            for (uint32_t addr : sram.take_writes()) {
                unsigned conn = addr >> 11;
                bool evicting = evict_seen != kNever && t < evict_seen + kEvictGrace &&
                                checker.evicted_conn() == int(conn);
                if (checker.cached_line(conn) >= 0 && !evicting && ++cached_writes <= 10)
                    checker.fail("SRAM write of conn %u slot %u at %.3f us while the connection is cached and not "
                                 "evicted", conn, addr & 0x7FF, double(t - std::min(t, origin)) / 1e9);
            }
        }
#if VM_TRACE
        if (vcd && origin != kNever && t >= origin + uint64_t(options.vcd_from_us * 1e9) &&
            t <= origin + uint64_t(options.vcd_to_us * 1e9))
            vcd->dump(context->time());
#endif

        // core clock edge
        if (top->core_clk && !prev_core) {
            core_meter.rise(t);
            edge++;
            checker.on_core_edge(edge, t, before);
            last = before;
            banks_seen |= before.bank_ready;
            if (checker.evicting()) evict_seen = t;

            // irq_n and SRAM word checks of the trace
            while (origin != kNever && check_next < trace.checks.size() &&
                   origin + trace.checks[check_next].time <= t) {
                const PinCheck& check = trace.checks[check_next++];
                pin_checks++;
                if (check.irq) {
                    if (bool(top->irq_n) != check.level)
                        checker.fail("irq_n is %s at trace line %d, expected %s", top->irq_n ? "high" : "low",
                                     check.line, check.level ? "high" : "low");
                    continue;
                }
                uint32_t addr = (check.conn << 11) | (check.psn & 0x7FF);
                uint64_t want = 0;
                if (!sram.flip_reference(addr, check.restored, &want))
                    checker.fail("sramword of trace line %d: conn %u slot %u took no flip", check.line, check.conn,
                                 check.psn & 0x7FF);
                else if (sram.peek(addr) != want)
                    checker.fail("SRAM word of conn %u slot %u is 0x%09" PRIx64 " at trace line %d, expected the "
                                 "word %s, 0x%09" PRIx64, check.conn, check.psn & 0x7FF, sram.peek(addr), check.line,
                                 check.restored ? "before its flips" : "after its flips", want);
            }

            // timer registers, at start-up and after every core reset
            if (before.core_rst && !prev_core_rst) {
                core_tick = default_tick;
                core_handle = timers[1].fallback;
                core_park = timers[5].fallback;
                checker.note_timers(t, core_tick, core_handle, core_park);
                if (timers_set) timers_pending = true;
            }
            prev_core_rst = before.core_rst;
            if (timers_pending && !before.core_rst && before.bank_ready == 0xF) {
                timers_pending = false;
                for (unsigned i = 0; i < 7; i++) host.write(t, timers[i].address, timer_value[i]);
            }

            // bank words, one injection per core edge
            if (inject_armed) {
                top->inject_valid = 0;
                inject_armed = false;
            } else if (inject_next < injects.size() && injects[inject_next].t <= t) {
                const WordFlip& flip = *injects[inject_next].flip;
                uint64_t mask = uint64_t(1) << flip.bit;
                while (++inject_next < injects.size() && injects[inject_next].t == injects[inject_next - 1].t &&
                       injects[inject_next].flip->conn == flip.conn && injects[inject_next].flip->psn == flip.psn)
                    mask ^= uint64_t(1) << injects[inject_next].flip->bit;
                int line = checker.cached_line(flip.conn);
                if (line < 0) {
                    checker.fail("bankflip of trace line %d: conn %u is not cached", flip.line, flip.conn);
                } else {
                    top->inject_valid = 1u << (flip.psn & 3);
                    top->inject_addr = (unsigned(line) << 9) | ((flip.psn >> 2) & 0x1FF);
                    top->inject_mask = mask;
                    inject_armed = true;
                    checker.note_flip();
                }
            }
            if (origin == kNever && !before.core_rst && before.link_up == 0xF && banks_seen == 0xF &&
                before.units_ready) {
                bool ready = host.idle() && !timers_pending;
                for (auto& e : engines) ready = ready && e->data_mode();
                if (ready) {
                    origin = (t / kFsPerNs + 100) * kFsPerNs;
                    for (auto& e : engines) e->set_origin(origin);
                    for (const TraceEvent& ev : trace.events) engines[ev.link]->queue(&ev);
                    for (const TraceWindow& w : trace.windows) engines[w.link]->add_window(w);
                    checker.set_origin(origin);
                    fabric.set_origin(origin);
                    for (const HostAccess& access : trace.host) {
                        if (access.write)
                            host.write(origin + access.time, access.address, access.value, access.line);
                        else
                            host.read(origin + access.time, access.address, access.check, access.value, access.line);
                    }
                    for (const WordFlip& flip : trace.flips) {
                        if (flip.sram) {
                            sram.schedule_flip(origin + flip.time, (flip.conn << 11) | (flip.psn & 0x7FF), flip.bit);
                            checker.note_flip();
                        } else {
                            injects.push_back(Inject{origin + flip.time, &flip});
                        }
                    }
                    std::stable_sort(injects.begin(), injects.end(),
                                     [](const Inject& a, const Inject& b) { return a.t < b.t; });

                    // board directives: RESET_N and PLL lock, and the engines' restart after a core reset
                    for (const PinEvent& pin : pins) {
                        uint64_t from = origin + pin.start, to = from + pin.duration;
                        if (pin.kind == PIN_RESET_N) {
                            reset_changes.emplace_back(from, false);
                            reset_changes.emplace_back(to, true);
                        } else {
                            const char* name = pin.kind == PIN_UNLOCK_CORE ? "u_core_pll"
                                               : pin.kind == PIN_UNLOCK_LEFT ? "u_left_pll"
                                                                             : "u_right_pll";
                            Pll* found = nullptr;
                            for (Pll& pll : plls)
                                if (pll.name.size() >= strlen(name) &&
                                    pll.name.compare(pll.name.size() - strlen(name), strlen(name), name) == 0)
                                    found = &pll;
                            if (!found || !found->running) {
                                fprintf(stderr, "FAIL: no running PLL %s for trace line %d\n", name, pin.line);
                                return 2;
                            }
                            found->unlock_changes.emplace_back(from, true);
                            found->unlock_changes.emplace_back(to, false);
                        }
                        if (pin.kind == PIN_RESET_N || pin.kind == PIN_UNLOCK_CORE) {
                            for (auto& e : engines) e->add_restart(from);
                            fabric.add_restart(from);
                        }
                    }
                    std::sort(reset_changes.begin(), reset_changes.end());
                    for (Pll& pll : plls) std::sort(pll.unlock_changes.begin(), pll.unlock_changes.end());
                    stop = origin + trace.end + drain;
                    fprintf(stderr, "start-up done at %.3f us, traffic from %.3f us to %.3f us\n", double(t) / 1e9,
                            double(origin) / 1e9, double(origin + trace.end) / 1e9);
                }
            }
        }
        prev_core = top->core_clk;

        // transmit and receive clock domains
        bool left_rise = top->tx_clk_left && !prev_tx_left;
        bool right_rise = top->tx_clk_right && !prev_tx_right;
        if (left_rise) left_meter.rise(t);
        if (right_rise) right_meter.rise(t);
        for (unsigned k = 0; k < 4; k++)
        {
            if ((k < 2 ? left_rise : right_rise) && ((tx_valid >> k) & 1)) checker.on_tx_frame(k, tx_frame[k]);
            if ((k < 2 ? left_rise : right_rise) && ((tx_discard >> k) & 1))
                checker.on_tx_discard(k, tx_discard_payload[k], t);
        }
        prev_tx_left = top->tx_clk_left;
        prev_tx_right = top->tx_clk_right;
        unsigned rx_now = top->rx_clk;
        for (unsigned k = 0; k < 4; k++) {
            if (!(((rx_now & ~prev_rx) >> k) & 1)) continue;
            rx_meter[k].rise(t);
            checker.on_rx_frame(k, (rx_valid >> k) & 1, (rx_good >> k) & 1, (rx_event >> k) & 1);
        }
        prev_rx = rx_now;

        // outbound pins
        checker.on_tx_pins(t, top->tx_rst_left, top->tx_rst_right, top->tx_clk_p, top->tx_lane_p);
        unsigned tx_pins = top->tx_clk_p;
        unsigned changed = tx_pins ^ prev_tx_clk_pins;
        if (changed) {
            for (unsigned k = 0; k < 4; k++)
                if ((changed >> k) & 1)
                    engines[k]->receive(t, (top->tx_lane_p >> (2 * k)) & 1, (top->tx_lane_p >> (2 * k + 1)) & 1);
            prev_tx_clk_pins = tx_pins;
        }

        if ((steps & 0xFFFF) == 0) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > options.timeout_s) {
                timed_out = true;
                break;
            }
        }
    }

    // RESULTS
    // The clock table of the specification: core 80 MHz, transmit 125 MHz, receive 125 MHz within 100 ppm.
    char clocks[300];
    snprintf(clocks, sizeof clocks,
             "core_clk %.4f MHz, tx_clk_left %.4f MHz, tx_clk_right %.4f MHz, rx_clk %.4f %.4f %.4f %.4f MHz",
             core_meter.mhz(), left_meter.mhz(), right_meter.mhz(), rx_meter[0].mhz(), rx_meter[1].mhz(),
             rx_meter[2].mhz(), rx_meter[3].mhz());
    checker.set_clocks(clocks);
    auto near = [](double value, double nominal, double ppm) { return fabs(value / nominal - 1.0) <= ppm * 1e-6; };
    if (!near(core_meter.mhz(), 80.0, 1) || !near(left_meter.mhz(), 125.0, 1) || !near(right_meter.mhz(), 125.0, 1))
        checker.fail("clock frequencies differ from the specification: %s", clocks);
    for (unsigned k = 0; k < 4; k++)
        if (!near(rx_meter[k].mhz(), 125.0, 101))
            checker.fail("rx_clk of link %u runs at %.4f MHz", k, rx_meter[k].mhz());
    if (origin == kNever) {
        checker.fail("start-up did not finish in %.0f us: link_up %x, banks ready %x, engines in data mode %d%d%d%d",
                     options.startup_us, last.link_up, banks_seen, engines[0]->data_mode(), engines[1]->data_mode(),
                     engines[2]->data_mode(), engines[3]->data_mode());
    } else if (timed_out) {
        checker.fail("time-out after %.0f s of run time at %.3f us", options.timeout_s, double(now_fs) / 1e9);
    } else {
        if (!host.idle()) checker.fail("the host port still has register accesses queued at the end");
        char text[200];
        snprintf(text, sizeof text,
                 "SRAM             %" PRIu64 " clock edges, %" PRIu64 " reads (%" PRIu64 " of unwritten words), %" PRIu64
                 " writes, %" PRIu64 " bits flipped",
                 sram.edges(), sram.reads(), sram.unwritten_reads(), sram.writes(), sram.flips());
        checker.add_note(text);
        snprintf(text, sizeof text, "host             %u register writes and %u reads over the QSPI pins", host_writes,
                 host_reads);
        checker.add_note(text);
        if (health_reads) {
            snprintf(text, sizeof text, "host             %u path health counters compared with the records", health_reads);
            checker.add_note(text);
        }
        if (check_next < trace.checks.size())
            checker.fail("%zu irq_n and SRAM word checks of the trace were not reached",
                         trace.checks.size() - check_next);
        if (scrub_checks) {
            snprintf(text, sizeof text,
                     "SRAM             scrub checks on, %u irq_n and word checks, %u writes of cached connections",
                     pin_checks, cached_writes);
            checker.add_note(text);
        }
        for (const auto& bound : trace.sram_reads) {
            uint64_t count = sram.table_reads(bound.first);
            snprintf(text, sizeof text, "SRAM             %" PRIu64 " reads of the table of conn %u, at most %" PRIu64
                     " expected", count, bound.first, bound.second);
            checker.add_note(text);
            if (count > bound.second)
                checker.fail("%" PRIu64 " SRAM reads of the table of conn %u, at most %" PRIu64 " expected", count,
                             bound.first, bound.second);
        }
        for (const std::string& e : sram.errors()) checker.fail("SRAM model: %s", e.c_str());
        if (!sram.ok()) checker.fail("%u SRAM model errors", sram.error_count());
        checker.finish(now_fs, last);
    }
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    top->final();
#if VM_TRACE
    if (vcd) vcd->close();
#endif
#if VM_COVERAGE
    if (!options.coverage.empty()) context->coveragep()->write(options.coverage.c_str());
#else
    if (!options.coverage.empty()) checker.fail("this build has no coverage support");
#endif

    FILE* out = options.report.empty() ? stdout : fopen(options.report.c_str(), "w");
    if (!out) {
        fprintf(stderr, "FAIL: cannot write %s\n", options.report.c_str());
        return 2;
    }
    checker.set_run(double(now_fs) / 1e9, wall, seed);
    checker.report(out, now_fs);
    if (out != stdout) {
        fclose(out);
        checker.report(stdout, now_fs);
    }
    return checker.ok() ? 0 : 1;
}
