#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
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
#include "link_model.h"
#include "pin_events.h"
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
    s.req_ready = top.req_ready;
    s.tx_upd_valid = top.tx_upd_valid;
    s.tx_upd_ready = top.tx_upd_ready;
    s.tx_req_valid = top.tx_req_valid;
    s.tx_req_ready = top.tx_req_ready;
    s.tx_queue_rst = top.tx_queue_rst;
    for (unsigned k = 0; k < 4; k++) s.tx_upd_payload[k] = wide_bits(top.tx_upd_payload.data(), 36 * k, 36);
    s.link_up = top.link_up;
    s.route_live = top.route_live;
    s.link_lost = top.link_lost;
    s.fifo_xoff = top.fifo_xoff;
    s.peer_xoff = top.peer_xoff;
    s.send_training = top.send_training;
    s.bank_ready = top.bank_ready;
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
    for (unsigned i = 0; i < 9; i++) s.bank_op[i] = top.mon_bank_op[i];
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

    // MODEL AND CHECKER
    // The model's own latency check has no notion of held updates, so it is left to the checker
    // whenever a trace disturbs a link.
    tracker::ModelConfig model_config;
    model_config.update_latency_limit = trace.windows.empty() && pins.empty() ? 1500ull * kFsPerNs : 0;
    model_config.errors_printed = options.errors;
    std::vector<std::unique_ptr<tracker::TrackerModel>> models;
    models.emplace_back(new tracker::TrackerModel(model_config));
    tracker::TrackerModel& model = *models.front();
    CheckerOptions checker_options;
    checker_options.latency_limit = uint64_t(setting(trace, "latency", 1500) * kFsPerNs);
    checker_options.verbose = options.verbose;
    checker_options.errors_printed = options.errors;
    Checker checker(&model, &trace, checker_options);
    checker.set_model_factory([&]() {
        models.emplace_back(new tracker::TrackerModel(model_config));
        return models.back().get();
    });
    for (const PinEvent& pin : pins) checker.add_pin_event(pin);

    // ENGINES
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
    top->eval();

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
    uint64_t edge = 0;
    unsigned banks_seen = 0;
    uint64_t origin = kNever, stop = kNever;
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
        if (t >= stop) break;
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
        }
        if (rx_fired) {
            rx_valid = top->mon_rx_frame_valid;
            rx_good = top->mon_rx_frame_good;
            rx_event = top->mon_rx_frame_event;
        }

        context->time(t / 1000);
        top->eval();
        steps++;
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
            if (origin == kNever && !before.core_rst && before.link_up == 0xF && banks_seen == 0xF) {
                bool ready = true;
                for (auto& e : engines) ready = ready && e->data_mode();
                if (ready) {
                    origin = (t / kFsPerNs + 100) * kFsPerNs;
                    for (auto& e : engines) e->set_origin(origin);
                    for (const TraceEvent& ev : trace.events) engines[ev.link]->queue(&ev);
                    for (const TraceWindow& w : trace.windows) engines[w.link]->add_window(w);
                    checker.set_origin(origin);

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
                        if (pin.kind == PIN_RESET_N || pin.kind == PIN_UNLOCK_CORE)
                            for (auto& e : engines) e->add_restart(from);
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
            if ((k < 2 ? left_rise : right_rise) && ((tx_valid >> k) & 1)) checker.on_tx_frame(k, tx_frame[k]);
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
