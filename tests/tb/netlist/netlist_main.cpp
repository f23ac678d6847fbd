#include <chrono>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_netlist.h"
#include "Vtb_netlist__Dpi.h"
#include "svdpi.h"
#include "verilated.h"

#include "link_model.h"
#include "sram_model.h"
#include "trace_reader.h"

using namespace tb;

namespace {

// PLL SCHEDULE
// The same scheme as the RTL testbench: each EHXPLLL model registers itself, and its outputs
// are driven from here at exact femtosecond times once it has measured CLKI.
struct Pll {
    svScope scope = nullptr;
    bool running = false;
    uint64_t lock_at = 0;
    uint64_t start = 0;
    unsigned __int128 numerator = 0;
    uint64_t denominator = 1;
    unsigned div[4] = {}, phase[4] = {}, enabled = 0;
    uint64_t count[4] = {}, next[4] = {};
    unsigned level = 0;
    bool locked = false;

    uint64_t edge_at(unsigned output, uint64_t k) const
    {
        unsigned __int128 units = 2 * uint64_t(phase[output]) + k * 8 * uint64_t(div[output]);
        return start + uint64_t(units * numerator / denominator);
    }
    uint64_t next_time() const
    {
        if (!running) return kNever;
        uint64_t t = locked ? kNever : lock_at;
        for (unsigned o = 0; o < 4; o++)
            if ((enabled >> o) & 1) t = std::min(t, next[o]);
        return t;
    }
};

std::vector<Pll> plls;
uint64_t now_fs = 0;
const uint64_t kLockDelay = 2000ull * kFsPerNs;

void fire_pll(Pll& pll, uint64_t t)
{
    for (unsigned o = 0; o < 4; o++) {
        if (!((pll.enabled >> o) & 1) || pll.next[o] != t) continue;
        pll.level ^= 1u << o;
        pll.count[o]++;
        pll.next[o] = pll.edge_at(o, pll.count[o]);
    }
    if (!pll.locked && t >= pll.lock_at) pll.locked = true;
    svSetScope(pll.scope);
    svBitVecVal level = pll.level;
    tb_pll_drive(&level, pll.locked);
}

}  // namespace

// DPI
extern "C" int tb_pll_register(const char*)
{
    Pll pll;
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
    pll.lock_at = now_fs + kLockDelay;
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
    }
    pll.level = 0;
    pll.locked = false;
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

// PIN CHECKS
// Without the commit monitor only the pins can be judged: the engines' view of our frames,
// and the last window update of each connection against the edge its ACKs allow.
class PinChecker : public EngineListener {
public:
    explicit PinChecker(const Trace* trace) : trace_(trace)
    {
        std::map<unsigned, std::set<uint32_t>> acked;
        for (const TraceEvent& ev : trace->events) {
            if (event_type(ev.word) == 3) acked[event_conn(ev.word)].insert(event_psn(ev.word));
            sent_conns_.insert(event_conn(ev.word));
        }
        for (const auto& entry : acked) {
            uint32_t edge = 0;
            while (entry.second.count(edge)) edge++;
            expected_[entry.first] = edge;
        }
    }

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        failures_++;
        if (failures_ > 20) return;
        char text[400];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        fprintf(stderr, "FAIL t=%.3f ns: %s\n", double(now_fs) / 1e6, text);
    }

    void on_event_sent(unsigned, const WireEvent&) override { sent_++; }
    void on_error(const std::string& text) override { fail("%s", text.c_str()); }

    void on_outbound(const WireFrame& wire) override
    {
        uint64_t payload = wire.frame.payload;
        unsigned type = payload_type(payload);
        if (type == 0) return;
        unsigned conn = payload_conn(payload);
        uint32_t psn = payload_psn(payload);
        if (type != 1) {
            fail("link %u: payload type %u for conn %u PSN %u, only window updates are built", wire.link, type, conn,
                 psn);
            return;
        }
        updates_++;
        auto expected = expected_.find(conn);
        if (expected == expected_.end()) {
            fail("link %u: update for conn %u, which the trace never acknowledged", wire.link, conn);
            return;
        }
        Seen& seen = seen_[conn];
        if (seen.any[wire.link] && ((psn - seen.last[wire.link]) & 0xFFFFFF) >= (1u << 23))
            fail("link %u conn %u: update to %u after an update to %u", wire.link, conn, psn, seen.last[wire.link]);
        if (psn > expected->second)
            fail("link %u conn %u: update to %u passes %u, which is never acknowledged", wire.link, conn, psn,
                 expected->second);
        seen.any[wire.link] = true;
        seen.last[wire.link] = psn;
        if (!seen.updated || psn > seen.furthest) seen.furthest = psn;
        seen.updated = true;
    }

    void finish(const std::vector<std::unique_ptr<Engine>>& engines)
    {
        for (unsigned k = 0; k < 4; k++)
            if (engines[k]->queued()) fail("link %u: %zu trace events were never sent", k, engines[k]->queued());
        for (const auto& entry : expected_) {
            auto seen = seen_.find(entry.first);
            uint32_t edge = seen == seen_.end() ? 0 : seen->second.furthest;
            if (entry.second == 0 && seen == seen_.end()) continue;
            if (seen == seen_.end() || edge != entry.second)
                fail("conn %u: final edge at the pins %u, expected %u", entry.first, edge, entry.second);
            else
                matched_++;
        }
    }

    bool ok() const { return failures_ == 0; }
    uint64_t failures() const { return failures_; }
    uint64_t sent() const { return sent_; }
    uint64_t updates() const { return updates_; }
    size_t connections() const { return expected_.size(); }
    size_t matched() const { return matched_; }

private:
    struct Seen {
        bool any[4] = {};
        uint32_t last[4] = {};
        bool updated = false;
        uint32_t furthest = 0;
    };

    const Trace* trace_;
    std::set<unsigned> sent_conns_;
    std::map<unsigned, uint32_t> expected_;
    std::map<unsigned, Seen> seen_;
    uint64_t failures_ = 0, sent_ = 0, updates_ = 0;
    size_t matched_ = 0;
};

void usage()
{
    fprintf(stderr, "usage: netlist_sim --trace <file> [--seed <n>] [--timeout <s>] [--startup <us>] [--report <file>]\n");
    exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string trace_path, report_path;
    uint64_t seed = 1;
    double timeout_s = 1800, startup_us = 200;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (arg == "--trace") trace_path = value();
        else if (arg == "--seed") seed = strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--timeout") timeout_s = atof(value().c_str());
        else if (arg == "--startup") startup_us = atof(value().c_str());
        else if (arg == "--report") report_path = value();
        else if (arg.rfind("+", 0) == 0) continue;
        else usage();
    }
    if (trace_path.empty()) usage();

    // TRACE
    // Only undisturbed traffic can be judged at the pins alone, so disturbances, corrupted
    // frames and trace expectations are refused rather than ignored.
    Trace trace;
    std::string error;
    if (!read_trace(trace_path, &trace, &error)) {
        fprintf(stderr, "FAIL: %s\n", error.c_str());
        return 2;
    }
    bool flagged = false;
    for (const TraceEvent& ev : trace.events)
        flagged = flagged || ev.bad_crc || ev.first || ev.drop || ev.drop_ack || ev.no_record;
    bool expects = !trace.holes.empty() || trace.parked != -1 || trace.miss_xoff || trace.requests >= 0 ||
                   trace.park_xoff || trace.park_age || trace.evictions >= 0;
    bool board = !trace.dead_paths.empty() || !trace.flips.empty() || !trace.host.empty();
    if (!trace.windows.empty() || flagged || expects || board) {
        fprintf(stderr, "FAIL: %s has disturbances, flagged events or expectations, which need the monitor\n",
                trace_path.c_str());
        return 2;
    }
    uint64_t drain = 20000 * kFsPerNs;
    auto drain_setting = trace.settings.find("drain");
    if (drain_setting != trace.settings.end()) drain = uint64_t(atof(drain_setting->second.c_str()) * kFsPerNs);

    PinChecker checker(&trace);

    // ENGINES
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const int ppm[4] = {-100, -30, 40, 100};
    std::vector<std::unique_ptr<Engine>> engines;
    for (unsigned k = 0; k < 4; k++) {
        EngineConfig config;
        config.ppm = ppm[k];
        for (unsigned l = 0; l < kInLanes; l++) config.skew[l] = int(random() % 9) - 4;
        config.phase = 0.2 + 0.6 * unit(random);
        config.start = uint64_t(unit(random) * 4000.0 * 1000.0);
        config.reaction = uint64_t((600.0 + 400.0 * unit(random)) * kFsPerNs) - 32 * kFsPerNs;
        config.seed = random();
        engines.emplace_back(new Engine(k, config, &checker));
    }

    // DESIGN
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_netlist>(context.get(), "tb_netlist");
    top->ref_clk = 0;
    top->reset_n = 0;
    top->rx_clk_p = 0;
    top->rx_lane_p = 0;
    top->qspi_sck = 0;
    top->qspi_cs_n = 1;
    top->qspi_io = 0;
    top->eval();
    SramModel sram(SramTiming(), seed * 7 + 3);
    sram.set_background(0);

    const uint64_t ref_half = 20000ull * 1000;
    const uint64_t reset_release = 1000ull * kFsPerNs;
    // The clear of the banks, handle rings and connection contexts cannot be seen at the pins. The
    // rings take longest and finish about 80 us after power-up in the RTL run, so traffic waits for
    // 90 us as well as for every engine to see our data frames.
    const uint64_t earliest_origin = 90000ull * kFsPerNs;
    const uint64_t startup_limit = uint64_t(startup_us * 1000) * kFsPerNs;
    uint64_t next_ref = ref_half;
    bool reset_done = false;
    uint64_t origin = kNever, stop = kNever;
    unsigned prev_tx_clk_pins = 0;
    uint64_t steps = 0;
    bool timed_out = false;
    auto wall_start = std::chrono::steady_clock::now();

    while (true) {
        uint64_t t = next_ref;
        if (!reset_done) t = std::min(t, reset_release);
        for (const Pll& pll : plls) t = std::min(t, pll.next_time());
        for (auto& e : engines) t = std::min(t, e->next_time());
        t = std::min(t, sram.next_time());
        if (t >= stop) break;
        if (origin == kNever && t > startup_limit) break;
        now_fs = t;

        if (t == next_ref) {
            top->ref_clk = !top->ref_clk;
            next_ref += ref_half;
        }
        if (!reset_done && t == reset_release) {
            top->reset_n = 1;
            reset_done = true;
        }
        for (Pll& pll : plls)
            if (pll.next_time() == t) fire_pll(pll, t);
        unsigned rx_clk_pins = top->rx_clk_p;
        unsigned rx_lanes = top->rx_lane_p;
        for (unsigned k = 0; k < 4; k++) {
            Engine& e = *engines[k];
            if (e.next_time() != t) continue;
            e.fire(t);
            rx_clk_pins = (rx_clk_pins & ~(1u << k)) | (unsigned(e.clock_pin()) << k);
            rx_lanes = (rx_lanes & ~(0x1Fu << (5 * k))) | (e.lane_pins() << (5 * k));
        }
        top->rx_clk_p = rx_clk_pins;
        top->rx_lane_p = rx_lanes;

        top->sram_dq = sram.dq(t);
        context->time(t / 1000);
        top->eval();
        steps++;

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

        // outbound pins
        unsigned tx_pins = top->tx_clk_p;
        unsigned changed = tx_pins ^ prev_tx_clk_pins;
        if (changed) {
            for (unsigned k = 0; k < 4; k++)
                if ((changed >> k) & 1)
                    engines[k]->receive(t, (top->tx_lane_p >> (2 * k)) & 1, (top->tx_lane_p >> (2 * k + 1)) & 1);
            prev_tx_clk_pins = tx_pins;
        }

        // start of traffic
        if (origin == kNever && t >= earliest_origin) {
            bool ready = true;
            for (auto& e : engines) ready = ready && e->data_mode();
            if (ready) {
                origin = (t / kFsPerNs + 100) * kFsPerNs;
                for (auto& e : engines) e->set_origin(origin);
                for (const TraceEvent& ev : trace.events) engines[ev.link]->queue(&ev);
                stop = origin + trace.end + drain;
                fprintf(stderr, "every link trained at %.3f us, traffic from %.3f us to %.3f us\n", double(t) / 1e9,
                        double(origin) / 1e9, double(origin + trace.end) / 1e9);
            }
        }

        if ((steps & 0xFFFF) == 0) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > timeout_s) {
                timed_out = true;
                break;
            }
        }
    }

    // RESULTS
    if (origin == kNever)
        checker.fail("the links did not train in %.0f us: engines in data mode %d%d%d%d", startup_us,
                     engines[0]->data_mode(), engines[1]->data_mode(), engines[2]->data_mode(),
                     engines[3]->data_mode());
    else if (timed_out)
        checker.fail("time-out after %.0f s of run time at %.3f us", timeout_s, double(now_fs) / 1e9);
    else
        checker.finish(engines);
    if (top->irq_n != 1) checker.fail("irq_n is %u, it must stay high", top->irq_n);
    if (top->qspi_io__en) checker.fail("qspi_io is driven (%x) while qspi_cs_n is high", top->qspi_io__en);
    for (const std::string& e : sram.errors()) checker.fail("SRAM model: %s", e.c_str());
    if (!sram.ok()) checker.fail("%u SRAM model errors", sram.error_count());
    if (!sram.edges()) checker.fail("sram_k never toggled");
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    top->final();

    FILE* out = report_path.empty() ? stdout : fopen(report_path.c_str(), "w");
    if (!out) {
        fprintf(stderr, "FAIL: cannot write %s\n", report_path.c_str());
        return 2;
    }
    for (FILE* f : {out, stdout}) {
        fprintf(f, "trace            %s (netlist, pins only)\n", trace.path.c_str());
        fprintf(f, "events           sent %" PRIu64 "\n", checker.sent());
        fprintf(f, "SRAM             %" PRIu64 " clock edges, %" PRIu64 " reads, %" PRIu64 " writes, %u errors\n",
                sram.edges(), sram.reads(), sram.writes(), sram.error_count());
        fprintf(f, "updates          %" PRIu64 " at the pins, final edge right for %zu of %zu connections\n",
                checker.updates(), checker.matched(), checker.connections());
        for (unsigned k = 0; k < 4; k++)
            fprintf(f, "link %u           relinks %" PRIu64 ", our training frames %" PRIu64 ", held frames %" PRIu64 "\n",
                    k, engines[k]->relinks() ? engines[k]->relinks() - 1 : 0, engines[k]->out_training(),
                    engines[k]->held_frames());
        fprintf(f, "result           %s (%" PRIu64 " failures)\n", checker.ok() ? "PASS" : "FAIL", checker.failures());
        fprintf(f, "run              %.3f us simulated in %.1f s, seed %llu\n", double(now_fs) / 1e9, wall,
                (unsigned long long)seed);
        if (out == stdout) break;
    }
    if (out != stdout) fclose(out);
    return checker.ok() ? 0 : 1;
}
