#include "trace_reader.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <sstream>
#include <unordered_set>

#include "frames.h"

namespace tb {

namespace {

bool parse_number(const std::string& text, double* value)
{
    if (text.empty()) return false;
    char* end = nullptr;
    *value = strtod(text.c_str(), &end);
    return end && *end == '\0' && std::isfinite(*value);
}

bool parse_unsigned(const std::string& text, uint64_t* value)
{
    if (text.empty() || text[0] == '-') return false;
    char* end = nullptr;
    *value = strtoull(text.c_str(), &end, 0);
    return end && *end == '\0';
}

bool parse_ns(const std::string& text, uint64_t* fs)
{
    double ns;
    if (!parse_number(text, &ns) || ns < 0) return false;
    *fs = uint64_t(llround(ns * double(kFsPerNs)));
    return true;
}

bool parse_range(const std::string& text, double* low, double* high)
{
    size_t dash = text.find('-', 1);
    if (dash == std::string::npos) {
        if (!parse_number(text, low)) return false;
        *high = *low;
        return true;
    }
    return parse_number(text.substr(0, dash), low) && parse_number(text.substr(dash + 1), high) && *low <= *high;
}

// GENERATED TRAFFIC
// gen spray: packets of the listed connections sprayed over the paths of the listed planes.
// Every packet is a send on the plane of its path and an ACK on a plane of its own after
// the ACK delay. Each group of planes is a random permutation, so the links carry equal load.
struct SprayParams {
    uint64_t start = 0, stop = 0;
    unsigned conn_low = 0, conn_high = 0;
    double rate = 0;                 // M events/s over all links
    double delay_low = 300, delay_high = 2000;   // ns
    std::vector<unsigned> planes = {0, 1, 2, 3};
    bool have_psn = false;
    uint32_t psn = 0;
    double dup = 0, early = 0, resend = 0;
    double drop = 0, drop_ack = 0, no_record = 0;
    uint64_t seed = 1;
};

// A connection continues from its last generated PSN in a later block unless psn= is given.
struct GenConn {
    uint32_t next_psn = 0;
    uint32_t first_psn = 0;
    std::vector<uint64_t> ack_running;   // latest ACK time up to each PSN from first_psn
};

bool expand_spray(const SprayParams& p, int line, Trace* trace, std::map<unsigned, GenConn>* state,
                  std::string* error)
{
    std::mt19937_64 random(p.seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    auto uniform = [&](double low, double high) { return low + (high - low) * unit(random); };

    unsigned conns = p.conn_high - p.conn_low + 1;
    for (unsigned conn = p.conn_low; conn <= p.conn_high; conn++) {
        trace->ack_delay[conn] = std::make_pair(p.delay_low, p.delay_high);
        GenConn& g = (*state)[conn];
        if (p.have_psn) {
            g.next_psn = p.psn;
            g.first_psn = p.psn;
            g.ack_running.clear();
        }
    }

    double per_packet = 2.0 + p.dup + p.resend;
    double interval_ns = 1000.0 * per_packet / p.rate;
    std::vector<unsigned> send_order, ack_order;
    size_t send_pick = 0, ack_pick = 0;
    auto next_plane = [&](std::vector<unsigned>& order, size_t& pick) {
        if (pick == order.size()) {
            order = p.planes;
            std::shuffle(order.begin(), order.end(), random);
            pick = 0;
        }
        return order[pick++];
    };

    uint64_t packets = 0;
    for (double t_ns = double(p.start) / kFsPerNs; t_ns < double(p.stop) / kFsPerNs; t_ns += interval_ns) {
        unsigned c = conns == 1 ? 0 : unsigned(random() % conns);
        unsigned conn = p.conn_low + c;
        GenConn& g = (*state)[conn];
        uint32_t psn = g.next_psn++;
        uint64_t offset = psn - g.first_psn;
        unsigned send_plane = next_plane(send_order, send_pick);
        unsigned path = send_plane * 16 + unsigned(random() % 16);
        uint64_t send_time = uint64_t(llround(t_ns * kFsPerNs));

        // The sender may not run a window ahead of the last edge it could have heard of.
        if (offset >= 2048) {
            uint64_t limit = g.ack_running[offset - 2048] + 5000 * kFsPerNs;
            if (send_time < limit) {
                char text[200];
                snprintf(text, sizeof text, "line %d: gen spray sends conn %u PSN %u before the window allows", line,
                         conn, psn);
                *error = text;
                return false;
            }
        }

        double delay = uniform(p.delay_low, p.delay_high);
        bool early = unit(random) < p.early;
        uint64_t ack_time = early ? send_time - std::min<uint64_t>(send_time, uint64_t(uniform(50, 400) * kFsPerNs))
                                  : send_time + uint64_t(delay * kFsPerNs);
        unsigned ack_plane = next_plane(ack_order, ack_pick);

        TraceEvent send{send_time, send_plane, make_event(1, conn, psn, path), false, false, 0};
        trace->events.push_back(send);
        trace->events.push_back(TraceEvent{ack_time, ack_plane, make_event(3, conn, psn, path), false, false, 0});
        size_t send_index = trace->events.size() - 2;
        if (unit(random) < p.resend) {
            unsigned plane = p.planes[random() % p.planes.size()];
            unsigned resend_path = plane * 16 + unsigned(random() % 16);
            uint64_t resend_time = send_time + uint64_t(uniform(0.2, 1.5) * delay * kFsPerNs);
            trace->events.push_back(
                TraceEvent{resend_time, plane, make_event(2, conn, psn, resend_path), false, false, 0});
        }
        if (unit(random) < p.dup) {
            unsigned plane = p.planes[random() % p.planes.size()];
            uint64_t dup_time = ack_time + uint64_t(uniform(20, 3000) * kFsPerNs);
            trace->events.push_back(TraceEvent{dup_time, plane, make_event(3, conn, psn, path), false, false, 0});
        }


        // The fates draw from the generator only when asked for, so older traces keep their traffic.
        TraceEvent& sent = trace->events[send_index];
        if (p.drop > 0 && unit(random) < p.drop) sent.drop = true;
        if (p.drop_ack > 0 && unit(random) < p.drop_ack && !sent.drop) sent.drop_ack = true;
        if (p.no_record > 0 && unit(random) < p.no_record && !sent.drop && !sent.drop_ack) {
            sent.no_record = true;
            sent.bad_crc = true;
        }

        uint64_t running = g.ack_running.empty() ? ack_time : std::max(g.ack_running.back(), ack_time);
        g.ack_running.push_back(running);
        packets++;
    }

    char text[300];
    snprintf(text, sizeof text,
             "gen spray line %d: %llu packets, conns %u-%u, %.1f M events/s, ACK delay %.0f-%.0f ns, dup %.2f, "
             "early %.2f, resend %.2f, drop %.3f, dropack %.3f, norecord %.3f",
             line, (unsigned long long)packets, p.conn_low, p.conn_high, p.rate, p.delay_low, p.delay_high, p.dup,
             p.early, p.resend, p.drop, p.drop_ack, p.no_record);
    trace->blocks.emplace_back(text);
    return true;
}

bool parse_spray(const std::vector<std::string>& words, int line, Trace* trace, std::map<unsigned, GenConn>* state,
                 std::string* error)
{
    SprayParams p;
    bool have_stop = false, have_conns = false, have_rate = false;
    for (size_t i = 2; i < words.size(); i++) {
        size_t eq = words[i].find('=');
        if (eq == std::string::npos) {
            *error = "line " + std::to_string(line) + ": gen parameter without '=': " + words[i];
            return false;
        }
        std::string key = words[i].substr(0, eq), value = words[i].substr(eq + 1);
        double low, high;
        uint64_t number;
        bool ok = true;
        if (key == "start") {
            ok = parse_ns(value, &p.start);
        } else if (key == "end") {
            ok = parse_ns(value, &p.stop);
            have_stop = true;
        } else if (key == "conns") {
            ok = parse_range(value, &low, &high) && low >= 0 && high < 1024 && low == floor(low) &&
                 high == floor(high);
            p.conn_low = unsigned(low);
            p.conn_high = unsigned(high);
            have_conns = true;
        } else if (key == "rate") {
            ok = parse_number(value, &p.rate) && p.rate > 0 && p.rate <= 125;
            have_rate = true;
        } else if (key == "ackdelay") {
            ok = parse_range(value, &p.delay_low, &p.delay_high) && p.delay_low >= 0;
        } else if (key == "planes") {
            p.planes.clear();
            for (char ch : value) {
                if (ch < '0' || ch > '3') ok = false;
                else p.planes.push_back(unsigned(ch - '0'));
            }
            ok = ok && !p.planes.empty();
        } else if (key == "psn") {
            ok = parse_unsigned(value, &number) && number < (1u << 24);
            p.psn = uint32_t(number);
            p.have_psn = true;
        } else if (key == "dup") {
            ok = parse_number(value, &p.dup) && p.dup >= 0 && p.dup <= 1;
        } else if (key == "early") {
            ok = parse_number(value, &p.early) && p.early >= 0 && p.early <= 1;
        } else if (key == "resend") {
            ok = parse_number(value, &p.resend) && p.resend >= 0 && p.resend <= 1;
        } else if (key == "drop") {
            ok = parse_number(value, &p.drop) && p.drop >= 0 && p.drop <= 1;
        } else if (key == "dropack") {
            ok = parse_number(value, &p.drop_ack) && p.drop_ack >= 0 && p.drop_ack <= 1;
        } else if (key == "norecord") {
            ok = parse_number(value, &p.no_record) && p.no_record >= 0 && p.no_record <= 1;
        } else if (key == "seed") {
            ok = parse_unsigned(value, &p.seed);
        } else {
            *error = "line " + std::to_string(line) + ": unknown gen spray parameter " + key;
            return false;
        }
        if (!ok) {
            *error = "line " + std::to_string(line) + ": bad value for " + key + ": " + value;
            return false;
        }
    }
    if (!have_stop || !have_conns || !have_rate) {
        *error = "line " + std::to_string(line) + ": gen spray needs end, conns and rate";
        return false;
    }
    return expand_spray(p, line, trace, state, error);
}

// A bad-frame run marked lost takes the packets of its plane as a linkloss does. A send on that link timed at
// or before the run is lost unless an ACK of it is timed before the run, whether or not its report ever
// reaches the pins, and its ACKs from the run on never come.
void lose_plane(const TraceWindow& run, Trace* trace)
{
    auto key = [](uint64_t word) { return uint64_t(event_conn(word)) << 24 | event_psn(word); };
    std::unordered_set<uint64_t> acked, lost;
    for (const TraceEvent& ev : trace->events)
        if (event_type(ev.word) == 3 && ev.time < run.start) acked.insert(key(ev.word));
    for (const TraceEvent& ev : trace->events) {
        if (event_type(ev.word) != 1 || ev.link != run.link || ev.time > run.start || acked.count(key(ev.word)))
            continue;
        if (lost.insert(key(ev.word)).second)
            trace->lost_sends.push_back(LostSend{event_conn(ev.word), event_psn(ev.word), run.start, run.line});
    }
    trace->events.erase(std::remove_if(trace->events.begin(), trace->events.end(),
                                       [&](const TraceEvent& ev) {
                                           return event_type(ev.word) == 3 && ev.time >= run.start &&
                                                  lost.count(key(ev.word));
                                       }),
                        trace->events.end());
}

}  // namespace

bool read_trace(const std::string& path, Trace* trace, std::string* error)
{
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    trace->path = path;
    bool have_end = false;
    std::map<unsigned, GenConn> gen_state;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        line++;
        if (line == 1) trace->first_line = text;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream stream(text);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word) words.push_back(word);
        if (words.empty()) continue;

        auto fail = [&](const std::string& why) {
            *error = path + ":" + std::to_string(line) + ": " + why;
            return false;
        };

        uint64_t number;
        if (words[0] == "at" && words.size() >= 3 && !parse_unsigned(words[2], &number)) {
            uint64_t time;
            if (!parse_ns(words[1], &time)) return fail("expected: at <ns> ...");
            const std::string& what = words[2];
            if (what == "path") {
                uint64_t path_number, duration;
                if (words.size() != 6 || words[4] != "dead" || !parse_unsigned(words[3], &path_number) ||
                    path_number > 63 || !parse_ns(words[5], &duration) || duration == 0)
                    return fail("expected: at <ns> path <path> dead <duration_ns>");
                trace->dead_paths.push_back(PathDead{unsigned(path_number), time, duration, line});
            } else if (what == "sramflip" || what == "bankflip") {
                uint64_t conn, psn, bit;
                if (words.size() != 6 || !parse_unsigned(words[3], &conn) || conn > 1023 ||
                    !parse_unsigned(words[4], &psn) || psn > 0xFFFFFF || !parse_unsigned(words[5], &bit) || bit > 35)
                    return fail("expected: at <ns> " + what + " <conn> <psn> <bit>");
                trace->flips.push_back(
                    WordFlip{time, what == "sramflip", unsigned(conn), uint32_t(psn), unsigned(bit), line});
            } else if (what == "qspi") {
                HostAccess access;
                access.time = time;
                access.line = line;
                uint64_t address, value;
                bool ok = words.size() >= 5 && parse_unsigned(words[4], &address) && address <= 0xFFFF;
                if (ok && words[3] == "write") {
                    ok = words.size() == 6 && parse_unsigned(words[5], &value) && value <= 0xFFFFFFFFull;
                    access.write = true;
                    access.value = uint32_t(value);
                } else if (ok && words[3] == "read") {
                    uint64_t high;
                    if (words.size() == 7 && words[5] == "expect") {
                        ok = parse_unsigned(words[6], &value) && value <= 0xFFFFFFFFull;
                        access.check = true;
                        access.value = uint32_t(value);
                    } else if (words.size() == 8 && words[5] == "within") {
                        ok = parse_unsigned(words[6], &value) && parse_unsigned(words[7], &high) && value <= high &&
                             high <= 0xFFFFFFFFull;
                        access.range = true;
                        access.value = uint32_t(value);
                        access.high = uint32_t(high);
                    } else {
                        ok = words.size() == 5;
                    }
                } else {
                    ok = false;
                }
                if (!ok)
                    return fail("expected: at <ns> qspi write <address> <value> or at <ns> qspi read <address> "
                                "[expect <value> | within <low> <high>]");
                access.address = unsigned(address);
                trace->host.push_back(access);
            } else if (what == "irq") {
                if (words.size() != 4 || (words[3] != "high" && words[3] != "low"))
                    return fail("expected: at <ns> irq high|low");
                PinCheck check;
                check.time = time;
                check.level = words[3] == "high";
                check.line = line;
                trace->checks.push_back(check);
            } else if (what == "sramword") {
                uint64_t conn, psn;
                if (words.size() != 6 || !parse_unsigned(words[3], &conn) || conn > 1023 ||
                    !parse_unsigned(words[4], &psn) || psn > 0xFFFFFF || (words[5] != "restored" && words[5] != "kept"))
                    return fail("expected: at <ns> sramword <conn> <psn> restored|kept");
                PinCheck check;
                check.time = time;
                check.irq = false;
                check.restored = words[5] == "restored";
                check.conn = unsigned(conn);
                check.psn = uint32_t(psn);
                check.line = line;
                trace->checks.push_back(check);
            } else {
                return fail("unknown directive at ... " + what);
            }
        } else if (words[0] == "at") {
            uint64_t time, link;
            if (words.size() < 4 || !parse_ns(words[1], &time) || !parse_unsigned(words[2], &link) || link > 3)
                return fail("expected: at <ns> <link> <what> ...");
            const std::string& what = words[3];
            if (what == "send" || what == "resend" || what == "ack") {
                uint64_t conn, psn, path_number;
                if (words.size() < 7 || !parse_unsigned(words[4], &conn) || conn > 1023 ||
                    !parse_unsigned(words[5], &psn) || psn > 0xFFFFFF || !parse_unsigned(words[6], &path_number) ||
                    path_number > 63)
                    return fail("expected: at <ns> <link> " + what +
                                " <conn> <psn> <path> [badcrc] [first] [beforestop <ns>] [drop|dropack|norecord]");
                TraceEvent ev;
                ev.time = time;
                ev.link = unsigned(link);
                unsigned type = what == "send" ? 1 : what == "resend" ? 2 : 3;
                ev.word = make_event(type, unsigned(conn), uint32_t(psn), unsigned(path_number));
                ev.line = line;
                for (size_t i = 7; i < words.size(); i++) {
                    if (words[i] == "badcrc") ev.bad_crc = true;
                    else if (words[i] == "first") ev.first = true;
                    else if (words[i] == "beforestop" && i + 1 < words.size() &&
                             parse_ns(words[i + 1], &ev.stop_gap)) {
                        ev.before_stop = true;
                        i++;
                    }
                    else if (words[i] == "drop" && type == 1) ev.drop = true;
                    else if (words[i] == "dropack" && type == 1) ev.drop_ack = true;
                    else if (words[i] == "norecord" && type == 1) ev.no_record = ev.bad_crc = true;
                    else return fail("unknown event flag " + words[i]);
                }
                if (ev.drop + ev.drop_ack + ev.no_record > 1) return fail("a send has one fate at most");
                if (ev.before_stop && ev.first) return fail("an event takes first or beforestop, not both");
                if (type != 3 && (path_number >> 4) != link)
                    return fail("a send goes out on its own plane, so its path must be on link " +
                                std::to_string(link));
                trace->events.push_back(ev);
            } else if (what == "clockstop" || what == "garble" || what == "xoffhold" || what == "retrain" ||
                       what == "linkloss") {
                uint64_t duration;
                if (words.size() != 5 || !parse_ns(words[4], &duration) || duration == 0)
                    return fail("expected: at <ns> <link> " + what + " <duration_ns>");
                TraceWindow w;
                w.kind = what == "clockstop" ? WIN_CLOCKSTOP
                         : what == "garble"  ? WIN_GARBLE
                         : what == "xoffhold" ? WIN_XOFFHOLD
                         : what == "linkloss" ? WIN_LINKLOSS
                                              : WIN_RETRAIN;
                w.link = unsigned(link);
                w.start = time;
                w.duration = duration;
                w.line = line;
                trace->windows.push_back(w);
            } else if (what == "badframes") {
                uint64_t frames;
                bool lost = words.size() == 6 && words[5] == "lost";
                if ((words.size() != 5 && !lost) || !parse_unsigned(words[4], &frames) || frames == 0 ||
                    frames > 1000)
                    return fail("expected: at <ns> <link> badframes <count> [lost]");
                TraceWindow w;
                w.kind = WIN_BADFRAMES;
                w.link = unsigned(link);
                w.start = time;
                w.frames = unsigned(frames);
                w.lost = lost;
                w.line = line;
                trace->windows.push_back(w);
            } else {
                return fail("unknown directive at ... " + what);
            }
        } else if (words[0] == "gen") {
            if (words.size() < 2) return fail("expected: gen <name> key=value ...");
            if (words[1] != "spray") return fail("unknown generator " + words[1]);
            if (!parse_spray(words, line, trace, &gen_state, error)) {
                *error = path + ":" + error->substr(5);
                return false;
            }
        } else if (words[0] == "end") {
            if (words.size() != 2 || !parse_ns(words[1], &trace->end)) return fail("expected: end <ns>");
            if (have_end) return fail("second end directive");
            have_end = true;
        } else if (words[0] == "set") {
            if (words.size() < 2) return fail("expected: set key=value ...");
            for (size_t i = 1; i < words.size(); i++) {
                size_t eq = words[i].find('=');
                if (eq == std::string::npos || eq == 0) return fail("expected key=value, got " + words[i]);
                trace->settings[words[i].substr(0, eq)] = words[i].substr(eq + 1);
            }
        } else if (words[0] == "expect") {
            if (words.size() == 4 && words[1] == "hole") {
                uint64_t conn, psn;
                if (!parse_unsigned(words[2], &conn) || conn > 1023 || !parse_unsigned(words[3], &psn) ||
                    psn > 0xFFFFFF)
                    return fail("expected: expect hole <conn> <psn>");
                trace->holes.emplace_back(unsigned(conn), uint32_t(psn));
            } else if (words.size() == 4 && words[1] == "edge") {
                uint64_t conn, psn;
                if (!parse_unsigned(words[2], &conn) || conn > 1023 || !parse_unsigned(words[3], &psn) ||
                    psn > 0xFFFFFF)
                    return fail("expected: expect edge <conn> <psn>");
                trace->edges.emplace_back(unsigned(conn), uint32_t(psn));
            } else if (words.size() == 2 && words[1] == "noresends") {
                trace->no_resends = true;
            } else if (words.size() == 2 && words[1] == "served") {
                trace->served = true;
            } else if ((words.size() == 2 || words.size() == 3) && words[1] == "parked") {
                uint64_t count = 0;
                if (words.size() == 3 && (!parse_unsigned(words[2], &count) || count > 512))
                    return fail("expected: expect parked [<count>]");
                trace->parked = words.size() == 3 ? long(count) : kParkedSent;
            } else if (words.size() == 2 && words[1] == "missxoff") {
                trace->miss_xoff = true;
            } else if (words.size() == 2 && words[1] == "overload") {
                trace->overload = true;

            } else if (words.size() == 3 && words[1] == "requests") {
                uint64_t count;
                if (!parse_unsigned(words[2], &count)) return fail("expected: expect requests <count>");
                trace->requests = long(count);
            } else if (words.size() == 2 && words[1] == "norequests") {
                trace->requests = 0;
            } else if (words.size() == 2 && words[1] == "parkxoff") {
                trace->park_xoff = true;
            } else if (words.size() == 2 && words[1] == "parkage") {
                trace->park_age = true;
            } else if ((words.size() == 3 || words.size() == 5) && words[1] == "evictions") {
                uint64_t count;
                if (!parse_unsigned(words[2], &count) ||
                    (words.size() == 5 && (words[3] != "within" || !parse_ns(words[4], &trace->eviction_bound) ||
                                           trace->eviction_bound == 0)))
                    return fail("expected: expect evictions <min> [within <ns>]");
                trace->evictions = long(count);
            } else if (words.size() == 4 && words[1] == "sramreads") {
                uint64_t conn, count;
                if (!parse_unsigned(words[2], &conn) || conn > 1023 || !parse_unsigned(words[3], &count))
                    return fail("expected: expect sramreads <conn> <max>");
                trace->sram_reads.emplace_back(unsigned(conn), count);
            } else {
                return fail("unknown expect directive");
            }
        } else {
            return fail("unknown directive " + words[0]);
        }
    }
    if (!have_end) {
        *error = path + ": no end directive";
        return false;
    }
    for (const PathDead& d : trace->dead_paths)
        if (d.start + d.duration > trace->end) {
            *error = path + ":" + std::to_string(d.line) + ": the path dead window must end before the end directive";
            return false;
        }
    for (const WordFlip& f : trace->flips)
        if (f.time > trace->end) {
            *error = path + ":" + std::to_string(f.line) + ": a flip after the end";
            return false;
        }
    for (const HostAccess& h : trace->host)
        if (h.time > trace->end) {
            *error = path + ":" + std::to_string(h.line) + ": a qspi access after the end";
            return false;
        }
    for (const PinCheck& c : trace->checks)
        if (c.time > trace->end) {
            *error = path + ":" + std::to_string(c.line) + ": a check after the end";
            return false;
        }
    std::stable_sort(trace->checks.begin(), trace->checks.end(),
                     [](const PinCheck& a, const PinCheck& b) { return a.time < b.time; });
    for (const TraceEvent& ev : trace->events) {
        if (ev.time > trace->end) {
            *error = path + ": an event at " + std::to_string(ev.time / kFsPerNs) + " ns is after the end";
            return false;
        }
    }
    for (const TraceEvent& ev : trace->events) {
        if (!ev.before_stop) continue;
        bool stop = false;
        for (const TraceWindow& w : trace->windows)
            stop = stop ||
                   (w.link == ev.link && (w.kind == WIN_CLOCKSTOP || w.kind == WIN_LINKLOSS) && w.start > ev.time);
        if (!stop) {
            *error = path + ":" + std::to_string(ev.line) +
                     ": beforestop needs a later clockstop or linkloss of its link";
            return false;
        }
    }
    for (const TraceWindow& w : trace->windows)
        if (w.lost) lose_plane(w, trace);
    std::stable_sort(trace->events.begin(), trace->events.end(),
                     [](const TraceEvent& a, const TraceEvent& b) { return a.time < b.time; });
    return true;
}

}  // namespace tb
