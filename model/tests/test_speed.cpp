#include <chrono>
#include <vector>

#include "check.h"
#include "driver.h"

// 20,000 events and their records, about 200 us of line-rate traffic, with ACKs out of
// order, duplicates and a sweep after most ACKs. Half the events go to one connection so its
// window wraps. The edge is worked out here from the ACKs.
TEST(line_rate_feed)
{
    TrackerModel model;
    Driver d(model);
    struct Connection {
        uint32_t next = 0;
        uint32_t edge = 0;
        std::vector<uint32_t> outstanding;
        std::vector<bool> acked = std::vector<bool>(1 << 16, false);
    };
    std::vector<Connection> conns(kLines);
    uint64_t seed = 12345;
    auto random = [&seed](uint64_t range) {
        seed = seed * 6364136223846793005ull + 1442695040888963407ull;
        return (seed >> 33) % range;
    };

    auto start = std::chrono::steady_clock::now();
    unsigned events = 0, sweeps = 0;
    while (events < 20000) {
        unsigned conn = random(2) ? 0u : unsigned(random(kLines));
        Connection& c = conns[conn];
        bool can_send = c.next - c.edge < kWindow - 64;
        if (can_send && (c.outstanding.size() < 24 || random(2))) {
            unsigned link = unsigned(random(4));
            d.event(link, EV_SEND, conn, c.next, (link << 4) | unsigned(random(16)));
            c.outstanding.push_back(c.next++);
            events++;
            continue;
        }
        if (c.outstanding.empty()) continue;
        size_t pick = size_t(random(std::min<size_t>(c.outstanding.size(), 16)));
        uint32_t psn = c.outstanding[pick];
        unsigned link = unsigned(random(4));
        d.event(link, EV_ACK, conn, psn, (link << 4) | (psn & 15));
        events++;
        if (random(16) == 0) {
            d.event((link + 1) & 3, EV_ACK, conn, psn, (link << 4) | (psn & 15));
            events++;
        }
        c.outstanding.erase(c.outstanding.begin() + long(pick));
        c.acked[psn] = true;
        uint32_t edge = c.edge;
        while (c.acked[edge]) edge++;
        if (edge != c.edge && random(4) != 0) {
            d.sweep(conn, edge);
            c.edge = edge;
            sweeps++;
        }
    }
    for (unsigned conn = 0; conn < kLines; conn++) {
        Connection& c = conns[conn];
        uint32_t edge = c.edge;
        while (c.acked[edge]) edge++;
        if (edge != c.edge) d.sweep(conn, edge);
    }
    bool clean = model.finish();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    printf("  %u events, %u sweeps, %.3f s, %.2f us per event\n", events, sweeps, seconds, seconds * 1e6 / events);
    CHECK(clean);
    CHECK(seconds < 2.0);
    model.print_errors(stderr);
}
