#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsram_unit_top.h"
#include "sram_model.h"
#include "verilated.h"

using tb::SramModel;
using tb::SramPins;

namespace {

constexpr uint64_t kFsPerNs = 1000000;
constexpr uint64_t kNever = ~uint64_t(0);

struct Options {
    std::string test = "random";
    std::string pattern = "mix";
    uint64_t seed = 1;
    uint64_t cycles = 20000;            // core cycles of traffic
    uint64_t dq_phase_fs = 6500000;     // sram_dq_clk after sram_clk
    bool k_in_phase = false;            // the model sees sram_clk instead of sram_k
    double load = 0.9;                  // chance of an offer in a cycle
    unsigned resets = 0;                // SRAM resets during traffic
    unsigned core_resets = 0;           // core resets alone during traffic, sram_clk running
    unsigned batch = 8;                 // reads, then writes, in groups of this many
};

struct Command {
    bool write = false;
    uint32_t addr = 0;
    uint64_t data = 0;
    unsigned tag = 0;
    uint64_t taken = 0;                 // core edge
};

struct Clock {
    uint64_t half, next;
    bool level = false;
};

void usage()
{
    fprintf(stderr,
            "usage: sram_unit [--test random|rmw|reset|corereset|throughput] [--pattern mix|alternate|batch|reads|writes]\n"
            "                 [--seed n] [--cycles n] [--dq-phase-ps n] [--k-in-phase] [--load f] [--resets n]\n"
            "                 [--core-resets n] [--batch n]\n");
    exit(2);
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
        if (arg == "--test") options.test = value();
        else if (arg == "--pattern") options.pattern = value();
        else if (arg == "--seed") options.seed = strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--cycles") options.cycles = strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--dq-phase-ps") options.dq_phase_fs = strtoull(value().c_str(), nullptr, 0) * 1000;
        else if (arg == "--k-in-phase") options.k_in_phase = true;
        else if (arg == "--load") options.load = atof(value().c_str());
        else if (arg == "--resets") options.resets = unsigned(atoi(value().c_str()));
        else if (arg == "--core-resets") options.core_resets = unsigned(atoi(value().c_str()));
        else if (arg == "--batch") options.batch = unsigned(atoi(value().c_str()));
        else usage();
    }
    const bool rmw = options.test == "rmw";
    const bool throughput = options.test == "throughput";
    if (options.test == "reset" && options.resets == 0) options.resets = 8;
    if (options.test == "corereset" && options.core_resets == 0) options.core_resets = 12;
    if (options.test != "random" && options.test != "rmw" && options.test != "reset" && options.test != "corereset" &&
        !throughput)
        usage();
    if (throughput || options.resets || options.core_resets) options.load = 1.0;

    std::mt19937_64 random(options.seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vsram_unit_top>(context.get(), "top");
    SramModel model(tb::SramTiming(), options.seed * 7 + 3);

    // CLOCKS
    // sram_clk and sram_dq_clk come from one PLL. core_clk is 80 MHz plus 13 ppm at an
    // arbitrary phase, so the crossings see every alignment.
    Clock sram{4000000, 1000000}, dq{4000000, 1000000 + options.dq_phase_fs % 8000000};
    Clock core{6250081, 2345678};
    top->core_rst = 1;
    top->sram_rst = 1;
    top->eval();

    // CLIENT
    std::unordered_map<uint32_t, uint64_t> reference;
    std::deque<Command> expected;        // reads accepted and not yet returned
    std::vector<Command> offer;
    bool offered = false, ready_seen = false;
    uint64_t latency_min = kNever, latency_max = 0, latency_sum = 0;
    uint64_t accepted = 0, reads_accepted = 0, returned = 0, mismatches = 0;
    uint64_t core_edges = 0, traffic_from = 200, traffic_until = traffic_from + options.cycles;
    std::vector<uint32_t> pool;
    uint32_t last_written = 0;
    bool any_written = false;
    for (unsigned i = 0; i < 48; i++) pool.push_back(uint32_t(random() & (SramModel::kWords - 1)));
    unsigned pattern_step = 0;

    // Read-modify-write slots: read a word, then write it back changed once the data is back.
    struct Slot {
        int state = 0;                   // 0 free, 1 read outstanding, 2 write to send
        uint32_t addr = 0;
        uint64_t data = 0;
    };
    std::vector<Slot> slots(8);

    auto random_command = [&](Command& c) {
        if (throughput) {
            bool write;
            if (options.pattern == "reads") write = false;
            else if (options.pattern == "writes") write = true;
            else if (options.pattern == "alternate") write = pattern_step & 1;
            else if (options.pattern == "batch") write = (pattern_step / std::max(1u, options.batch)) & 1;
            else write = random() & 1;
            pattern_step++;
            c.write = write;
            c.addr = uint32_t(random() & (SramModel::kWords - 1));
        } else {
            c.write = random() & 1;
            c.addr = (random() & 3) ? pool[random() % pool.size()] : uint32_t(random() & (SramModel::kWords - 1));
        }
        c.data = random() & SramModel::kMask;
        c.tag = unsigned(random() & 15);
    };

    auto new_offer = [&]() {
        offer.clear();
        if (rmw) {
            for (unsigned s = 0; s < slots.size() && offer.size() < 2; s++) {
                if (slots[s].state == 2) {
                    offer.push_back({true, slots[s].addr, slots[s].data, 0});
                    slots[s].state = 3;          // in the offer
                } else if (slots[s].state == 0 && unit(random) < 0.5) {
                    uint32_t addr = pool[random() % pool.size()];
                    bool busy = false;
                    for (const Slot& other : slots) busy = busy || (other.state && other.addr == addr);
                    if (busy) continue;
                    slots[s] = {1, addr, 0};
                    offer.push_back({false, addr, 0, s});
                }
            }
            if (offer.empty() && unit(random) < 0.3) {
                Command c;
                random_command(c);
                c.write = true;
                bool busy = false;
                for (const Slot& other : slots) busy = busy || (other.state && other.addr == c.addr);
                if (!busy) offer.push_back(c);
            }
            return;
        }
        if (unit(random) >= options.load) return;
        unsigned count = throughput ? 2 : 1 + unsigned(random() & 1);
        for (unsigned k = 0; k < count; k++) {
            Command c;
            random_command(c);
            offer.push_back(c);
        }
    };

    auto drive_offer = [&]() {
        Command none;
        const Command& a = offer.size() > 0 ? offer[0] : none;
        const Command& b = offer.size() > 1 ? offer[1] : none;
        top->cmd_valid = !offer.empty();
        top->cmd_write = a.write;
        top->cmd_addr = a.addr;
        top->cmd_data = a.data;
        top->cmd_tag = a.tag;
        top->cmd2_valid = offer.size() > 1;
        top->cmd2_write = b.write;
        top->cmd2_addr = b.addr;
        top->cmd2_data = b.data;
        top->cmd2_tag = b.tag;
        offered = !offer.empty();
    };

    // SRAM RESETS
    // Each reset is asserted at an arbitrary time and released just after a sram_clk edge, as
    // the reset synchronizer does.
    std::vector<std::pair<uint64_t, uint64_t>> resets;   // core edge of assertion, sram edges held
    for (unsigned r = 0; r < options.resets; r++) {
        uint64_t at = traffic_from + (r + 1) * options.cycles / (options.resets + 1) + (random() % 300);
        resets.push_back({at, 2 + random() % 120});
    }
    size_t next_reset = 0;

    // CORE RESETS
    // core_rst alone, asserted at an arbitrary time and released just after a core_clk edge.
    // Every read outstanding at the assertion is lost. At the release the reference takes the
    // SRAM's contents, so a write issued later that the client never offered shows up as a
    // wrong word.
    std::vector<std::pair<uint64_t, uint64_t>> core_resets;   // core edge of assertion, core edges held
    for (unsigned r = 0; r < options.core_resets; r++) {
        uint64_t at = traffic_from + (r + 1) * options.cycles / (options.core_resets + 1) + (random() % 300);
        core_resets.push_back({at, 3 + random() % 40});
    }
    size_t next_core_reset = 0;
    uint64_t core_reset_at = kNever, core_edges_left = 0, core_release_edge = 0;
    uint64_t core_first_taken = 0, core_first_latency_max = 0, reads_lost = 0;
    bool in_core_reset = false, core_waiting = false;
    uint64_t reset_assert_at = kNever, reset_edges_left = 0;
    bool in_reset = false;
    uint64_t first_after_release = 0, restarts_seen = 0, first_ok = 0;
    uint64_t restart_latency_max = 0, reset_release_edge = 0;
    uint64_t first_seq = kNever;        // read sequence number of the first command after a release
    bool replaced = false, watching = false, closed = false, ready_before = false;
    uint64_t first_in_first_cycle = 0;

    // THROUGHPUT WINDOW
    uint64_t window_from_t = 0, window_until_t = 0, window_words_from = 0, window_words_until = 0;
    uint64_t window_accepted_from = 0, window_accepted_until = 0;

    uint64_t t = 0, steps = 0;
    uint64_t sram_rises = 0;
    bool core_released = false, draining = false, timed_out = false;
    uint64_t drain_start = 0, quiet_edges = 0;

    while (true) {
        t = std::min({sram.next, dq.next, core.next, model.next_time(), reset_assert_at, core_reset_at});
        top->sram_dq = model.dq(t);

        if (t == core_reset_at) {
            top->core_rst = 1;
            in_core_reset = true;
            core_reset_at = kNever;
            reads_lost += expected.size();
            expected.clear();
            offer.clear();
            offered = false;
            ready_seen = false;
            if (rmw)
                for (Slot& slot : slots) slot.state = 0;
        }

        bool core_rise = false, sram_rise = false;
        if (t == reset_assert_at) {
            top->sram_rst = 1;
            in_reset = true;
            reset_assert_at = kNever;
        }
        if (t == sram.next) {
            sram.level = !sram.level;
            sram.next += sram.half;
            top->sram_clk = sram.level;
            sram_rise = sram.level;
        }
        if (t == dq.next) {
            dq.level = !dq.level;
            dq.next += dq.half;
            top->sram_dq_clk = dq.level;
        }
        if (t == core.next) {
            core.level = !core.level;
            core.next += core.half;
            top->core_clk = core.level;
            core_rise = core.level;
        }
        context->time(t / 1000);
        top->eval();
        steps++;

        SramPins pins;
        pins.k = options.k_in_phase ? top->sram_clk : top->sram_k;
        pins.ce_n = top->sram_ce_n;
        pins.we_n = top->sram_we_n;
        pins.adv_ld_n = top->sram_adv_ld_n;
        pins.oe_n = top->sram_oe_n;
        pins.cen_n = top->sram_cen_n;
        pins.zz = top->sram_zz;
        pins.addr = top->sram_addr;
        pins.bw_n = top->sram_bw_n;
        pins.dq_out = top->sram_dq__out;
        pins.dq_drive = top->sram_dq__en;
        model.observe(t, pins);

        if (sram_rise) {
            sram_rises++;
            // The SRAM side's reset follows the left PLL: released once the clock runs.
            if (sram_rises == 20 && !in_reset) top->sram_rst = 0;
            if (in_reset && reset_edges_left && --reset_edges_left == 0) {
                top->sram_rst = 0;
                in_reset = false;
                reset_release_edge = core_edges;
            }
        }
        if (!core_rise) continue;

        // CORE EDGE
        core_edges++;
        if (core_edges == 40) core_released = true, top->core_rst = 0;
        if (!core_released) continue;

        if (in_core_reset) {
            if (--core_edges_left == 0) {
                top->core_rst = 0;
                in_core_reset = false;
                core_waiting = true;
                core_release_edge = core_edges;
                for (auto& entry : reference) entry.second = model.peek(entry.first);
            }
            drive_offer();
            continue;
        }

        // A command offered before this edge with cmd_ready high was taken at this edge.
        if (offered && ready_seen) {
            if (core_waiting) {
                core_waiting = false;
                core_first_taken++;
                core_first_latency_max = std::max(core_first_latency_max, core_edges - core_release_edge);
            }
            if (closed) {
                closed = false;
                watching = false;
                first_after_release++;
                if (!ready_before) first_in_first_cycle++;
                restart_latency_max = std::max(restart_latency_max, core_edges - reset_release_edge);
                if (!offer.empty() && !offer[0].write) first_seq = reads_accepted;
            }
            for (const Command& c : offer) {
                accepted++;
                if (c.write) {
                    reference[c.addr] = c.data;
                    last_written = c.addr;
                    any_written = true;
                    if (rmw && c.tag < slots.size() && slots[c.tag].state == 3 && slots[c.tag].addr == c.addr)
                        slots[c.tag].state = 0;
                } else {
                    reads_accepted++;
                    auto it = reference.find(c.addr);
                    Command e = c;
                    e.data = it == reference.end() ? model.peek(c.addr) : it->second;
                    e.taken = core_edges;
                    expected.push_back(e);
                }
            }
            offer.clear();
            offered = false;
        }

        // Returned reads, in command order
        if (top->rd_valid) {
            returned++;
            if (expected.empty()) {
                fprintf(stderr, "FAIL: read returned with none outstanding at core edge %" PRIu64 "\n", core_edges);
                mismatches++;
            } else {
                const Command& e = expected.front();
                uint64_t latency = core_edges - e.taken;
                latency_min = std::min(latency_min, latency);
                latency_max = std::max(latency_max, latency);
                latency_sum += latency;
                if (top->rd_tag != e.tag || top->rd_data != e.data) {
                    if (mismatches < 10)
                        fprintf(stderr, "FAIL: read of 0x%06x returned tag %u data %09" PRIx64 ", expected tag %u data %09" PRIx64
                                        " (core edge %" PRIu64 ")\n",
                                e.addr, unsigned(top->rd_tag), uint64_t(top->rd_data), e.tag, e.data, core_edges);
                    mismatches++;
                } else if (returned == first_seq + 1) {
                    first_ok++;
                }
                if (rmw && e.tag < slots.size() && slots[e.tag].state == 1 && slots[e.tag].addr == e.addr) {
                    slots[e.tag].state = 2;
                    slots[e.tag].data = (e.data + 0x1234567) & SramModel::kMask;
                }
                expected.pop_front();
            }
        }
        if (top->mon_restart) restarts_seen++;

        // Scheduled core resets, asserted somewhere inside the next core cycle
        if (next_core_reset < core_resets.size() && core_edges == core_resets[next_core_reset].first &&
            !in_reset) {
            core_reset_at = t + 1 + random() % 6000000;
            core_edges_left = core_resets[next_core_reset].second;
            next_core_reset++;
        }

        // Scheduled SRAM resets, asserted somewhere inside the next core cycle
        if (next_reset < resets.size() && core_edges == resets[next_reset].first && !in_reset) {
            reset_assert_at = t + 1 + random() % 12000000;
            reset_edges_left = resets[next_reset].second;
            next_reset++;
            replaced = false;
            watching = true;
        }
        // Once the port has closed, the standing offer becomes a read of the word written last.
        if (watching && !top->sram_up) closed = true;
        if (closed && !replaced && any_written && !rmw) {
            offer = {{false, last_written, 0, 9}};
            offered = true;
            replaced = true;
        }

        // Throughput window: the middle half of the traffic
        uint64_t words = model.reads() + model.writes();
        if (core_edges == traffic_from + options.cycles / 4) {
            window_from_t = t;
            window_words_from = words;
            window_accepted_from = accepted;
        }
        if (core_edges == traffic_from + 3 * options.cycles / 4) {
            window_until_t = t;
            window_words_until = words;
            window_accepted_until = accepted;
        }

        // Next offer. An offer stays until it is taken.
        if (core_edges >= traffic_from && core_edges < traffic_until) {
            if (!offered) new_offer();
        } else if (core_edges >= traffic_until && !draining && !offered) {
            draining = true;
            drain_start = core_edges;
        }
        drive_offer();
        ready_before = ready_seen;
        ready_seen = top->cmd_ready;

        // Writes may still be queued when the last read is back, so the run ends 300 cycles later.
        quiet_edges = draining && expected.empty() && !in_reset && next_reset >= resets.size() &&
                              core_reset_at == kNever && next_core_reset >= core_resets.size()
                          ? quiet_edges + 1
                          : 0;
        if (quiet_edges == 300) break;
        if ((draining && core_edges - drain_start > 20000) || core_edges > traffic_until + 100000) {
            timed_out = true;
            break;
        }
    }

    // CHECKS
    unsigned failures = 0;
    if (timed_out) {
        fprintf(stderr, "FAIL: time-out, %zu reads still outstanding at core edge %" PRIu64 "\n", expected.size(),
                core_edges);
        failures++;
    }
    if (mismatches) {
        fprintf(stderr, "FAIL: %" PRIu64 " returned reads differ from the reference\n", mismatches);
        failures++;
    }
    uint64_t lost_writes = 0;
    for (const auto& entry : reference)
        if (model.peek(entry.first) != entry.second) lost_writes++;
    if (lost_writes) {
        fprintf(stderr, "FAIL: %" PRIu64 " of %zu words in the SRAM differ from the last write\n", lost_writes,
                reference.size());
        failures++;
    }
    if (!model.ok()) {
        for (const std::string& e : model.errors()) fprintf(stderr, "FAIL: %s\n", e.c_str());
        fprintf(stderr, "FAIL: %u SRAM model errors\n", model.error_count());
        failures++;
    }
    if (returned != reads_accepted - reads_lost) {
        fprintf(stderr, "FAIL: %" PRIu64 " reads accepted, %" PRIu64 " lost at core resets, %" PRIu64 " returned\n",
                reads_accepted, reads_lost, returned);
        failures++;
    }
    if (options.resets) {
        if (first_after_release != options.resets || restarts_seen != options.resets + 1) {
            fprintf(stderr, "FAIL: %u SRAM resets, %" PRIu64 " restarts, %" PRIu64 " first commands taken\n",
                    options.resets, restarts_seen - 1, first_after_release);
            failures++;
        }
        printf("RESET %u SRAM resets in traffic, %" PRIu64 " first commands after release taken (%" PRIu64
               " in the first ready cycle), %" PRIu64 " of them reads returned correctly, release to first command"
               " at most %" PRIu64 " core cycles, %" PRIu64 " commands reissued\n",
               options.resets, first_after_release, first_in_first_cycle, first_ok, restart_latency_max,
               model.reads() + model.writes() - accepted);
        if (first_in_first_cycle != first_after_release) {
            fprintf(stderr, "FAIL: a first command after a release was not taken in the first ready cycle\n");
            failures++;
        }
        if (first_ok != first_after_release) {
            fprintf(stderr, "FAIL: a first read after a release did not return its word\n");
            failures++;
        }
    }
    if (options.core_resets) {
        printf("CORERESET %u core resets in traffic, %" PRIu64 " restarts, first command taken after each release"
               " in %" PRIu64 " core cycles at most, %" PRIu64 " outstanding reads dropped\n",
               options.core_resets, restarts_seen - 1, core_first_latency_max, reads_lost);
        if (restarts_seen != options.core_resets + 1 || core_first_taken != options.core_resets) {
            fprintf(stderr, "FAIL: %u core resets, %" PRIu64 " restarts, %" PRIu64 " first commands taken\n",
                    options.core_resets, restarts_seen - 1, core_first_taken);
            failures++;
        }
    }
    if (accepted == 0) {
        fprintf(stderr, "FAIL: no command was accepted\n");
        failures++;
    }

    double window_s = double(window_until_t - window_from_t) / 1e15;
    double words_rate = window_s > 0 ? double(window_words_until - window_words_from) / window_s / 1e6 : 0;
    double accept_rate = window_s > 0 ? double(window_accepted_until - window_accepted_from) / window_s / 1e6 : 0;
    printf("RATE %s %s: %.1f M words/s at the SRAM, %.1f M commands/s taken, %" PRIu64 " commands, %" PRIu64
           " reads, %zu words written\n",
           options.test.c_str(), throughput ? options.pattern.c_str() : "-", words_rate, accept_rate, accepted,
           reads_accepted, reference.size());
    if (returned)
        printf("LATENCY %s: command taken to rd_valid %" PRIu64 " to %" PRIu64 " core cycles, mean %.1f\n",
               options.test.c_str(), latency_min, latency_max, double(latency_sum) / double(returned));
    printf("%s %s seed %" PRIu64 " dq phase %.2f ns%s\n", failures ? "FAIL" : "PASS", options.test.c_str(),
           options.seed, double(options.dq_phase_fs) / 1e6, options.k_in_phase ? " k in phase" : "");
    top->final();
    return failures ? 1 : 0;
}
