#include <cinttypes>

#include "check.h"
#include "contract.h"

// WHOLE-PATH SILENCE (R2-6)

namespace {

ModelConfig silence_config()
{
    ModelConfig config = contract_config();
    config.path_silence = 8;
    config.handle_timeout = 100;
    return config;
}

// Ring 0: handles 0 and 2 on path 5, 1 on path 6 (acknowledged), 3 on path 7.
void silence_setup(Contract& d)
{
    d.ev(0, EV_SEND, 20, 0, 0x05);
    d.ev(0, EV_SEND, 20, 4, 0x06);
    d.ev(0, EV_SEND, 21, 0, 0x05);
    d.ev(0, EV_SEND, 21, 4, 0x07);
    d.ev(0, EV_ACK, 20, 4, 0x06);
    d.tick(9);
}

void walk(TrackerModel& model, Contract& d, unsigned path)
{
    d.edge += 2;
    model.on_walk(WalkRecord{d.edge, path_plane(path), WALK_SILENCE, path, d.head[path_plane(path)], 0});
}

}  // namespace

TEST(silent_path_rewound_only_where_path_matches)
{
    {
        TrackerModel model(silence_config());
        Contract d(model);
        silence_setup(d);
        walk(model, d, 0x05);
        walk(model, d, 0x07);
        CHECK_EQ(d.rewind(RW_PATH_SILENCE, 0, 3, 0, 0, 4), unsigned(DEC_REWOUND));
        CHECK_EQ(d.rewind(RW_PATH_SILENCE, 0, 0, 0, 0, 0), unsigned(DEC_REWOUND));
        CHECK_EQ(d.rewind(RW_PATH_SILENCE, 0, 2, 0, 0, 0), unsigned(DEC_REWOUND));
        model.flush();
        CHECK_EQ(model.slot(20, 4).state, unsigned(ST_ACKED));
        CHECK_EQ(model.slot(21, 0).state, unsigned(ST_REWOUND));
        d.requests_out();
        CHECK(model.ok());
        model.print_errors(stderr);

        // the new handles are rewind-flagged, so the next walk of path 5 passes them
        d.tick(9);
        walk(model, d, 0x05);
        walk(model, d, 0x07);
        model.flush();
        CHECK(model.ok());
        d.rewind(RW_PATH_SILENCE, 0, 4, 0, 0, 0);
        CHECK(d.has_error("(rewind-flagged)"));
    }
    {
        TrackerModel model(silence_config());
        Contract d(model);
        silence_setup(d);
        walk(model, d, 0x06);
        model.flush();
        CHECK(d.has_error("no send since its last ACK"));
        walk(model, d, 0x05);
        d.rewind(RW_PATH_SILENCE, 0, 2, 0, 0, 0);
        CHECK(d.has_error("silence walk of path 5 passed live handle 0"));
        d.rewind(RW_PATH_SILENCE, 0, 3, 0, 0, 4);
        CHECK(d.has_error("outside a walk of path 7"));
        CHECK(!model.finish());
        CHECK(d.has_error("silence walk of path 5 left live handles"));
    }
    {
        TrackerModel model(silence_config());
        Contract d(model);
        silence_setup(d);
        d.tick(2);
        CHECK(model.ok());
        d.tick(1);
        CHECK(d.has_error("path 5 silent for 12 ticks with no walk"));
    }
    {
        // a walk that leaves a matching handle
        TrackerModel model(silence_config());
        Contract d(model);
        silence_setup(d);
        walk(model, d, 0x05);
        walk(model, d, 0x07);
        d.rewind(RW_PATH_SILENCE, 0, 0, 0, 0, 0);
        d.rewind(RW_PATH_SILENCE, 0, 3, 0, 0, 4);
        d.requests_out();
        CHECK(!model.finish());
        CHECK(d.has_error("silence walk of path 5 left live handles"));
    }
    {
        // a resend takes the slot after the walk read the handle: the bank skips the rewind
        TrackerModel model(silence_config());
        Contract d(model);
        silence_setup(d);
        walk(model, d, 0x05);
        walk(model, d, 0x07);
        d.rewind(RW_PATH_SILENCE, 0, 0, 0, 0, 0);
        CandidateRecord cand{d.edge + 2, 0, 2, 21, 0, 0x05, true, RW_PATH_SILENCE};
        d.ev(1, EV_RESEND, 21, 0, 0x17);
        model.flush();
        CHECK_EQ(model.slot(21, 0).path, 0x17u);
        cand.edge = d.edge + 2;
        model.on_candidate(cand);
        d.edge += 2;
        CHECK_EQ(d.lane(cand, 0, 0, 0), unsigned(DEC_REWIND_SKIP));
        d.rewind(RW_PATH_SILENCE, 0, 3, 0, 0, 4);
        d.requests_out();
        CHECK_EQ(model.credits_in_flight(0), 0u);
        d.cack(1, 21, 0);
        CHECK(model.ok());
        model.print_errors(stderr);
        cand.edge = d.edge + 10;
        model.on_candidate(cand);
        model.flush();
        CHECK(d.has_error("candidate ring 0 handle 2 (reason 1) is not live"));
    }
}

TEST(silence_follows_path_pulses)
{
    const uint64_t path5 = uint64_t(1) << 5;
    for (unsigned apart = 0; apart < 2; apart++) {
        // a send of path 5 pulses with an ACK of that path, or one edge before it
        TrackerModel model(silence_config());
        Contract d(model);
        model.on_path(PathRecord{d.edge, path5, 0});
        model.on_path(PathRecord{d.edge + 4, path5, apart ? 0 : path5});
        if (apart) model.on_path(PathRecord{d.edge + 5, 0, path5});
        d.edge += 6;
        d.tick(9);
        walk(model, d, 0x05);
        model.flush();
        if (apart)
            CHECK(d.has_error("silence walk of path 5, with no send since its last ACK"));
        else
            CHECK(model.ok());
        model.print_errors(stderr);
    }
    {
        TrackerModel model(silence_config());
        Contract d(model);
        d.ev(0, EV_SEND, 21, 0, 0x05);
        model.on_path(PathRecord{d.edge + 1, path5, 0});
        d.ev(0, EV_SEND, 20, 0, 0x05);
        d.tick(1);
        CHECK(d.has_error("send take of path 5 with no path_send pulse"));
    }
}

// SEND RESERVE AND EARLY REWINDS (DR-6, R2-1)

namespace {

// Ring 0 filled by live sends until room is left.
void fill_ring0(Contract& d, unsigned room)
{
    unsigned sends = kHandles - room;
    for (unsigned i = 0; i < sends; i++) d.csend(0, 200 + i / 2000, i % 2000);
}

}  // namespace

TEST(full_ring_rewinds_its_tail_early)
{
    {
        TrackerModel model(contract_config());
        Contract d(model);
        fill_ring0(d, 64);
        model.flush();
        CHECK_EQ(model.ring_status(0).room, 64u);
        CHECK(model.ok());

        // room_send is low: steering waits and asks for room
        d.edge += 2;
        model.set_need_room(d.edge, 0, true);
        CHECK_EQ(d.rewind(RW_EARLY, 0, 0, 0, 1, 0), unsigned(DEC_REWOUND));
        CHECK_EQ(model.stats().early_rewinds, 1ull);
        CHECK(model.handle_live(1, 0));
        CHECK_EQ(model.ring_status(0).room, 65u);
        d.edge += 2;
        model.set_need_room(d.edge, 0, false);
        d.csend(0, 300, 0);
        d.requests_out();
        CHECK(model.ok());
        model.print_errors(stderr);
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        fill_ring0(d, 61);
        model.flush();
        CHECK(model.ok());
        d.csend(0, 300, 0);
        CHECK(d.has_error("below the send reserve"));
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        // more than 192 free and no send waiting: no early rewind yet
        fill_ring0(d, 300);
        d.rewind(RW_EARLY, 0, 0, 0, 1, 0);
        CHECK(d.has_error("no send waiting for room"));
        for (unsigned i = 0; i < 236; i++) d.csend(0, 250, i);
        d.edge += 2;
        model.set_need_room(d.edge, 0, true);
        d.rewind(RW_EARLY, 0, 1, 0, 0, 1);
        CHECK(d.has_error("rewind took ring 0 before ring 1, which had room"));
        d.rewind(RW_EARLY, 0, 3, 0, 1, 3);
        CHECK(d.has_error("is not the tail"));
    }
    {
        // The tail read may meet the release of its handle. The candidate is allowed within the
        // record lag after the release, and is a fault after it.
        TrackerModel model(contract_config());
        Contract d(model);
        fill_ring0(d, 64);
        d.edge += 2;
        model.set_need_room(d.edge, 0, true);
        d.cack(1, 200, 0);
        d.rewind(RW_EARLY, 0, 0, 0, 1, 0);
        CHECK(!d.has_error("is not the tail"));
        d.cack(1, 200, 1);
        d.edge += 40;
        d.rewind(RW_EARLY, 0, 1, 0, 1, 1);
        CHECK(d.has_error("(reason 3) is not live"));
    }
    {
        // one early rewind in flight at a time
        TrackerModel model(contract_config());
        Contract d(model);
        fill_ring0(d, 64);
        d.edge += 2;
        model.set_need_room(d.edge, 0, true);
        CandidateRecord first{d.edge + 2, 0, 0, 200, 0, 0x00, false, RW_EARLY};
        model.on_candidate(first);
        d.edge += 2;
        d.rewind(RW_EARLY, 0, 1, 0, 1, 1);
        CHECK(d.has_error("before the last one (handle 0) committed"));
    }
}

// LOST LINK (DR-9, R3-1, R3-7)

TEST(lost_link_walk_spread_and_paced)
{
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn = 0; psn < 6; psn++) d.csend(1, 5, psn);
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        d.link_up = 0xD;
        d.edge += 2;
        model.on_walk(WalkRecord{d.edge, 1, WALK_LOST, 0, 6, d.time});
        const unsigned links[] = {0, 2, 3};
        for (unsigned handle = 0; handle < 6; handle++) {
            unsigned link = links[handle % 3];
            CHECK_EQ(d.rewind(RW_LOST_LINK, 1, handle, link, link, handle), unsigned(DEC_REWOUND));
        }
        model.flush();
        for (unsigned link : links) CHECK_EQ(model.stats().requests_per_link[link], 2ull);
        d.requests_out();
        CHECK_EQ(model.ring_status(1).live, 0u);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn = 0; psn < 12; psn++) d.csend(1, 5, psn);
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        d.link_up = 0xD;
        d.edge += 2;
        model.on_walk(WalkRecord{d.edge, 1, WALK_LOST, 0, 12, d.time});
        d.rewind(RW_LOST_LINK, 1, 1, 0, 0, 1);
        CHECK(d.has_error("lost-link walk of ring 1 passed live handle 0"));
        d.rewind(RW_LOST_LINK, 1, 2, 1, 1, 2);
        CHECK(d.has_error("carried by link 1, which is not live"));
        for (unsigned handle = 3; handle < 12; handle++) d.rewind(RW_LOST_LINK, 1, handle, 0, 0, handle);
        CHECK(d.has_error("issued on link 0 with 6 issued rewinds in flight"));
        d.requests_out();
        CHECK(!model.finish());
        CHECK(d.has_error("lost-link walk of ring 1 left live handles"));
    }
    {
        // R3-7: an ACK still in another link's FIFO when the walk starts
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(1, 5, 0);
        model.on_event_sent(d.time + 10, 3, Driver::event_word(EV_ACK, 5, 0, 0x30));
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        d.edge += 2;
        model.on_walk(WalkRecord{d.edge, 1, WALK_LOST, 0, 1, d.time + 20});
        model.flush();
        CHECK(d.has_error("before link 3 event"));
    }
    {
        // An ACK lost with its link leaves the slot to the walk, and the engine answers the request
        // with the ACK again, which lets the window pass.
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn = 0; psn < 3; psn++) d.csend(1, 5, psn);
        d.cack(2, 5, 1);
        d.cack(3, 5, 2);
        uint64_t ack = Driver::event_word(EV_ACK, 5, 0, 0x10);
        d.time += 32000;
        model.on_event_sent(d.time, 1, ack);
        model.on_lost_event(1, ack);
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        d.link_up = 0xD;
        d.edge += 2;
        model.on_walk(WalkRecord{d.edge, 1, WALK_LOST, 0, 3, d.time + 500000});
        CHECK_EQ(d.rewind(RW_LOST_LINK, 1, 0, 0, 0, 0), unsigned(DEC_REWOUND));
        d.requests_out();
        CHECK_EQ(d.ev(0, EV_ACK, 5, 0, 0x10), unsigned(DEC_ACKED));
        CHECK_EQ(model.slot(5, 0).state, unsigned(ST_ACKED));
        CHECK_EQ(d.sweep(5, 3), 3u);
        CHECK_EQ(model.ring_status(0).live, 0u);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
}

// LOST LINK AT FULL SIZE
// 12,000 live handles on plane 2 from six cached connections. The walk issues one rewind per
// cycle on the next live link with credit; each link takes a request every 116 ns (8.63 M/s).
TEST(lost_link_at_full_size)
{
    ModelConfig config = contract_config();
    config.handle_timeout = 250;
    config.path_silence = 250;
    config.trail_timeout = 250;
    TrackerModel model(config);
    Contract d(model);
    const unsigned kLive = 12000;
    for (unsigned i = 0; i < kLive; i++) d.csend(2, 600 + i / 2000, i % 2000);
    model.flush();
    CHECK_EQ(model.ring_status(2).live, kLive);

    d.edge += 2;
    model.set_link_up(d.edge, 2, false);
    d.link_up = 0xB;
    d.edge += 2;
    uint64_t start = d.edge;
    model.on_walk(WalkRecord{start, 2, WALK_LOST, 0, d.head[2], d.time});

    // cycle by cycle: candidate and lane at c, commit at c+6, route at c+8, check when the link takes it
    const unsigned live_links[] = {0, 1, 3};
    const double kCycleNs = 12.5, kRequestNs = 1000.0 / 8.63;
    struct Flight {
        uint64_t commit, route;
        unsigned link;
        BankOp op;
    };
    std::deque<Flight> flights;
    std::deque<Contract::Request> queued[kLinks];
    double link_free[kLinks] = {};
    unsigned in_flight[kLinks] = {};
    unsigned next = 0, rr = 0, sent_requests = 0;
    uint64_t cycle = start;
    uint64_t last_pin_cycle = start;
    while (sent_requests < kLive) {
        cycle++;
        double now_ns = double(cycle - start) * kCycleNs;

        // transmit links take checked requests
        for (unsigned link : live_links) {
            if (queued[link].empty() || link_free[link] > now_ns) continue;
            Contract::Request r = queued[link].front();
            queued[link].pop_front();
            uint64_t payload = encode_payload(PL_REQUEST, r.conn, r.psn);
            model.on_check(CheckRecord{cycle, payload, r.ring, r.handle, link, true});
            model.flush();
            model.on_transmit(TransmitRecord{uint64_t(now_ns * 1000) + 1, link, payload});
            link_free[link] = std::max(link_free[link], now_ns - kCycleNs) + kRequestNs;
            in_flight[link]--;
            sent_requests++;
            last_pin_cycle = cycle;
        }

        // commits and routes of earlier rewinds
        while (!flights.empty() && flights.front().commit <= cycle) {
            Flight f = flights.front();
            flights.pop_front();
            Slot old_slot = model.slot(f.op.conn, f.op.psn);
            SlotResult result = decide_in_bank(psn_bank(f.op.psn), old_slot, f.op);
            CommitRecord rec;
            rec.edge = cycle;
            rec.bank = psn_bank(f.op.psn);
            rec.op = f.op;
            rec.decision = result.decision;
            rec.old_data = pack_slot(old_slot);
            rec.new_data = pack_slot(result.next);
            model.on_commit(rec);
            RouteRecord route;
            route.edge = cycle;
            route.preferred = f.link;
            route.chosen = f.link;
            route.payload = encode_payload(PL_REQUEST, f.op.conn, f.op.psn);
            route.link_up = 0xB;
            route.ring = f.op.ring;
            route.handle = f.op.handle;
            model.on_route(route);
            queued[f.link].push_back(Contract::Request{f.op.conn, f.op.psn, f.op.ring, f.op.handle, f.link});
        }

        // the walk: one rewind per cycle on the next live link with credit
        if (next < kLive) {
            unsigned link = kLinks;
            for (unsigned i = 0; i < 3 && link == kLinks; i++) {
                unsigned k = live_links[(rr + i) % 3];
                if (in_flight[k] < config.issue_credits) {
                    link = k;
                    rr = (rr + i + 1) % 3;
                }
            }
            if (link < kLinks) {
                unsigned handle = next;
                const Contract::Taken& t = d.entries[2][handle];
                CandidateRecord cand{cycle, 2, handle, t.conn, t.slot, (2u << 4) | t.path, false, RW_LOST_LINK};
                model.on_candidate(cand);
                BankOp op;
                op.code = OPC_REWIND;
                op.line = unsigned(d.line_of_conn[t.conn]);
                op.psn = t.slot;
                op.path = cand.path;
                op.link = link;
                op.conn = t.conn;
                op.old_ring = 2;
                op.old_handle = handle;
                d.edge = cycle;
                op.ring = link;
                op.handle = d.take(link, t.conn, t.slot, cand.path, kLinks, true);
                model.on_rewind_lane(RewindLaneRecord{cycle, op, false});
                flights.push_back(Flight{cycle + 6, cycle + 8, link, op});
                in_flight[link]++;
                next++;
            }
        }
    }
    d.edge = cycle + 2;
    bool clean = model.finish();
    double finish_us = double(last_pin_cycle - start) * kCycleNs / 1000.0;
    printf("  %u lost-link requests over links 0, 1, 3 (%" PRIu64 ", %" PRIu64 ", %" PRIu64 "), last at %.1f us\n",
           kLive, model.stats().requests_per_link[0], model.stats().requests_per_link[1],
           model.stats().requests_per_link[3], finish_us);
    CHECK(clean);
    model.print_errors(stderr);
    for (unsigned link : live_links) CHECK(model.stats().requests_per_link[link] >= kLive / 3 - 10);
    CHECK_EQ(model.stats().requests, uint64_t(kLive));
    CHECK_EQ(model.ring_status(2).live, 0u);
    // 12,000 / 25.89 M/s = 463.5 us of pacing, the budget's 474.8 us line for 12,288
    CHECK(finish_us < 470.0);
    CHECK(finish_us > 460.0);
}

// FULL RINGS WITH A LOST PLANE (R2-1)
// Every ring is filled down to its send reserve. Plane 1 is lost; each rewind frees its tail,
// so a rewind that finds its carrying ring short of room takes the freed positions instead.
TEST(full_rings_with_a_lost_plane)
{
    ModelConfig config = contract_config();
    config.handle_timeout = 250;
    config.path_silence = 250;
    config.trail_timeout = 250;
    TrackerModel model(config);
    Contract d(model);
    const unsigned per_ring = kHandles - 64;
    for (unsigned ring = 0; ring < kLinks; ring++)
        for (unsigned i = 0; i < per_ring; i++) d.csend(ring, 100 + 6 * ring + i / 2048, i % 2048);
    model.flush();
    for (unsigned ring = 0; ring < kLinks; ring++) CHECK_EQ(model.ring_status(ring).room, 64u);

    d.edge += 2;
    model.set_link_up(d.edge, 1, false);
    d.link_up = 0xD;
    d.edge += 2;
    model.on_walk(WalkRecord{d.edge, 1, WALK_LOST, 0, d.head[1], d.time});
    const unsigned links[] = {0, 2, 3};
    unsigned from_lost_ring = 0, taken_in[kLinks] = {};
    for (unsigned handle = 0; handle < per_ring; handle++) {
        unsigned link = links[handle % 3];
        unsigned ring = link;
        for (unsigned i = 0; i < kLinks; i++) {
            ring = (link + i) & 3;
            if (model.ring_status(ring).room >= 2) break;
        }
        from_lost_ring += ring == 1;
        taken_in[ring]++;
        const Contract::Taken& t = d.entries[1][handle];
        uint32_t psn = t.slot;
        if (d.rewind(RW_LOST_LINK, 1, handle, link, ring, psn) != DEC_REWOUND) {
            CHECK(false);
            break;
        }
        d.request_out();
    }
    printf("  %u rewinds of the lost plane, %u of them took a handle from its own ring\n", per_ring, from_lost_ring);
    CHECK(from_lost_ring > per_ring - 3 * 64);
    CHECK_EQ(model.stats().early_rewinds, 0ull);
    CHECK_EQ(model.stats().requests, uint64_t(per_ring));
    // no handle of a healthy plane was touched
    for (unsigned ring : links) CHECK_EQ(model.ring_status(ring).live, per_ring + taken_in[ring]);
    CHECK_EQ(model.ring_status(1).live, taken_in[1]);
    CHECK(model.ok());
    model.print_errors(stderr);
}
