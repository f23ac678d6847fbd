#include "check.h"
#include "contract.h"

// HANDLE TAKES

TEST(take_at_acceptance_and_hand_backs)
{
    TrackerModel model(contract_config());
    Contract d(model);
    CHECK_EQ(d.csend(1, 7, 0), unsigned(DEC_NEW));
    model.flush();
    CHECK(model.handle_live(1, 0));
    CHECK_EQ(d.csend(2, 7, 0), unsigned(DEC_RESENT));
    model.flush();
    CHECK(!model.handle_live(1, 0));
    CHECK(model.handle_live(2, 0));
    CHECK_EQ(d.cack(3, 7, 0), unsigned(DEC_ACKED));
    CHECK_EQ(d.csend(3, 7, 0), unsigned(DEC_LATE_SEND));
    model.flush();
    CHECK_EQ(model.ring_status(3).live, 0u);
    d.sweep(7, 1);
    CHECK_EQ(d.csend(0, 7, 0), 100u + OUT_BEHIND);
    CHECK_EQ(d.csend(0, 7, 5000), 100u + OUT_PROTOCOL);
    model.flush();
    CHECK_EQ(model.ring_status(0).live, 0u);
    CHECK_EQ(model.ring_status(0).head, 2u);
    CHECK_EQ(model.stats().hand_backs, 3ull);

    // a parked send holds the handle it took at acceptance
    for (unsigned conn = 100; conn < 100 + kLines - 1; conn++) d.csend(2, conn, 0);
    CHECK_EQ(d.csend(1, 500, 0), 100u + OUT_PARKED);
    model.flush();
    CHECK(model.handle_live(1, 1));
    CHECK(model.ok());
    model.print_errors(stderr);

    // a send with no take, a take at the wrong head, a send take flagged as a rewind
    TrackerModel bad(contract_config());
    Contract e(bad);
    SteerRecord rec;
    rec.edge = 10;
    rec.link = 0;
    rec.event = Driver::event_word(EV_SEND, 3, 0, 0);
    bad.on_event_sent(1, 0, rec.event);
    bad.on_steer(rec);
    bad.on_take(TakeRecord{12, 1, 5, 3, 1, 0, false, 1});
    bad.on_take(TakeRecord{14, 2, 0, 3, 1, 0, true, 2});
    bad.flush();
    CHECK(e.has_error("without a handle take"));
    CHECK(e.has_error("its head is 0"));
    CHECK(e.has_error("with rewind flag 1"));
}

TEST(release_records_follow_commits)
{
    for (int variant = 0; variant < 3; variant++) {
        ModelConfig config = contract_config();
        config.release_records = true;
        TrackerModel model(config);
        Contract d(model);
        d.csend(1, 7, 0);
        d.cack(2, 7, 0);
        d.sweep(7, 1);
        if (variant != 1) model.on_release(ReleaseRecord{d.edge + 1, 1, 0});
        if (variant == 2) model.on_release(ReleaseRecord{d.edge + 1, 1, 0});
        model.flush();
        CHECK_EQ(model.ring_status(1).has_tail, variant == 1);
        bool clean = model.finish();
        CHECK_EQ(clean, variant == 0);
        if (variant == 1) CHECK(d.has_error("released by a commit, never by its manager"));
        if (variant == 2) CHECK(d.has_error("but no commit or hand-back released it"));
        if (variant == 0) model.print_errors(stderr);
    }
}

// TIMEOUTS (DR-1)

TEST(timeout_walk_in_send_order)
{
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.csend(0, 11, psn);
        d.tick(5);
        d.rewind(RW_TIMEOUT, 0, 0, 0, 0, 0);
        CHECK(d.has_error("aged only 5 ticks"));
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.csend(0, 11, psn);
        d.tick(6);
        d.rewind(RW_TIMEOUT, 0, 1, 0, 0, 4);
        CHECK(d.has_error("passed live handle 0"));
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.csend(0, 11, psn);
        d.tick(6);
        for (unsigned handle = 0; handle < 3; handle++)
            CHECK_EQ(d.rewind(RW_TIMEOUT, 0, handle, 0, 0, 4 * handle), unsigned(DEC_REWOUND));
        model.flush();
        CHECK_EQ(model.slot(11, 4).state, unsigned(ST_REWOUND));
        CHECK_EQ(model.slot(11, 4).handle, 4u);
        CHECK_EQ(model.credits_in_flight(0), 3u);
        d.requests_out();
        CHECK_EQ(model.credits_in_flight(0), 0u);
        CHECK(model.ok());

        // no retransmission in time: the rewind's own handle times out, the request repeats
        d.tick(6);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 0, 3, 0, 0, 0), unsigned(DEC_REWOUND));
        CHECK_EQ(model.slot(11, 0).handle, 6u);
        CHECK_EQ(model.slot(11, 0).retries, 0u);
        d.requests_out();
        CHECK(model.ok());
        d.rewind(RW_TIMEOUT, 0, 4, 0, 0, 4);
        d.rewind(RW_TIMEOUT, 0, 5, 0, 0, 8);
        d.requests_out();
        CHECK(model.ok());
        model.print_errors(stderr);

        // one timeout candidate per take
        d.tick(6);
        model.on_candidate(CandidateRecord{d.edge + 2, 0, 6, 11, 0, 0x00, false, RW_TIMEOUT});
        model.flush();
        CHECK(model.ok());
        model.print_errors(stderr);
        model.on_candidate(CandidateRecord{d.edge + 4, 0, 6, 11, 0, 0x00, false, RW_TIMEOUT});
        model.flush();
        CHECK(d.has_error("behind the walk pointer"));
    }
    {
        // the carrying link follows the link rule, and the PSN comes from the edge
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 11, 0);
        d.csend(1, 11, 1);
        d.tick(6);
        d.rewind(RW_TIMEOUT, 0, 0, 2, 2, 0);
        CHECK(d.has_error("rewind of plane 0 carried by link 2, link rule gives 0"));
        d.rewind(RW_TIMEOUT, 1, 0, 1, 1, 1 + kWindow);
        CHECK(d.has_error("rewind PSN 2049, edge 0 gives 1"));
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 11, 0);
        d.tick(8);
        CHECK(model.ok());
        d.tick(1);
        CHECK(d.has_error("aged 9 ticks without a timeout candidate"));
    }
}

// AGEING IN XOFF (DR-5)

TEST(ageing_stops_during_xoff)
{
    TrackerModel model(contract_config());
    Contract d(model);
    d.csend(2, 12, 0);
    d.edge += 2;
    model.set_xoff_held(d.edge, true);
    d.edge += 20;
    d.tick(20, false);
    CHECK(model.ok());
    d.rewind(RW_TIMEOUT, 2, 0, 2, 2, 0);
    CHECK(d.has_error("aged only 0 ticks"));

    TrackerModel second(contract_config());
    Contract e(second);
    e.edge += 2;
    second.set_xoff_held(e.edge, true);
    e.edge += 20;
    e.tick(1, true);
    CHECK(e.has_error("tick with an age tick while a link is held in XOFF"));

    TrackerModel third(contract_config());
    Contract f(third);
    f.tick(1, false);
    CHECK(f.has_error("tick without an age tick while no link is held in XOFF"));
}

// REQUEST CHECK (R2-4, spec decision 2)

TEST(queued_request_discarded_after_ack)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(2, 40, 0);
        d.tick(6);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 2, 0, 2, 2, 0), unsigned(DEC_REWOUND));
        model.flush();
        CHECK(model.handle_live(2, 1));
        d.cack(0, 40, 0);
        model.flush();
        CHECK(!model.handle_live(2, 1));
        d.edge += 8;
        d.request_out(variant != 0);
        if (variant == 0) {
            CHECK_EQ(model.stats().requests_discarded, 1ull);
            CHECK_EQ(model.credits_in_flight(2), 0u);
            d.sweep(40, 1);
            CHECK(model.finish());
            model.print_errors(stderr);
        } else {
            CHECK(d.has_error("kept, model discards it"));
            CHECK(d.has_error("kept by the check, its ACK committed at edge"));
        }
    }
}

// The check sees every release committed before its accept edge (the check record less six
// edges). An ACK that commits at the accept edge raced the lookup and is only counted.
TEST(check_accept_edge_bounds_acked_requests)
{
    for (unsigned extra = 2; extra < 4; extra++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(2, 40, 0);
        d.tick(6);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 2, 0, 2, 2, 0), unsigned(DEC_REWOUND));
        d.cack(0, 40, 0);
        model.flush();
        d.edge += extra;
        d.request_out(true);
        if (extra == 2) {
            CHECK(!d.has_error("its ACK committed at edge"));
            CHECK_EQ(model.stats().acked_after_check, 1ull);
        } else {
            CHECK(d.has_error("its ACK committed at edge"));
            CHECK_EQ(model.stats().acked_after_check, 0ull);
        }
    }
}

// A send that has waited 256 cycles for room_send goes on without a handle; one that waited
// less must have taken one.
TEST(send_without_handle_after_room_wait)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        model.set_need_room(d.edge, 0, true);
        d.edge += variant == 0 ? 300 : 100;
        model.set_need_room(d.edge, 0, false);
        d.no_take = true;
        unsigned decision = d.csend(0, 12, 0);
        d.no_take = false;
        CHECK_EQ(d.has_error("without a handle take"), variant == 1);
        if (variant == 0) {
            CHECK_EQ(decision, unsigned(DEC_NEW));
            CHECK_EQ(model.stats().no_handle, 1ull);
            d.cack(1, 12, 0);
            d.sweep(12, 1);
            CHECK(model.finish());
            model.print_errors(stderr);
        }
    }
}

// A resend stamped with a reused handle number: the entry is live for the same slot, but it was
// not taken by a rewind, so the request must go.
TEST(request_check_needs_rewind_flag)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(3, 41, 0);
        d.tick(6);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 3, 0, 3, 3, 0), unsigned(DEC_REWOUND));
        d.cack(3, 41, 0);
        d.sweep(41, 1);
        uint32_t psn = 0;
        unsigned conn = 42;
        while (d.head[3] != 1) {
            d.csend(3, conn, psn);
            d.cack(3, conn, psn);
            if (++psn % 1024 == 0) d.sweep(conn, psn);
        }
        if (psn % 1024) d.sweep(conn, psn);
        // ring 3 handle 1 is taken again by a send for slot 0 of connection 41, PSN 2048
        CHECK_EQ(d.csend(3, 41, kWindow), unsigned(DEC_NEW));
        model.flush();
        CHECK(model.handle_live(3, 1));
        d.request_out(variant != 0);
        if (variant == 0) {
            CHECK(model.ok());
            model.print_errors(stderr);
        } else {
            CHECK(d.has_error("kept, model discards it"));
        }
    }
}

// TRAILING-SLOT BACKSTOP (DR-4, R2-3)

TEST(idle_connection_never_requested)
{
    {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn = 0; psn < 10; psn++) {
            d.csend(psn & 3, 30, psn);
            d.cack(psn & 3, 30, psn);
        }
        d.sweep(30, 10);
        d.tick(20);
        CHECK(model.ok());
        d.backstop(30, 10, 0, 0);
        CHECK(d.has_error("nothing at or beyond it was reported sent"));
    }
    // a lost send record leaves a hole that only the backstop recovers
    for (int variant = 0; variant < 4; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        for (uint32_t psn : {0u, 1u, 3u, 4u}) d.csend(psn & 3, 31, psn);
        d.cack(0, 31, 0);
        d.cack(1, 31, 1);
        d.sweep(31, 2);
        d.cack(3, 31, 3);
        d.cack(0, 31, 4);
        if (variant == 0) {
            d.tick(6);
            d.backstop(31, 2, 1, 1);
            CHECK(d.has_error("after 6 ticks with the edge unchanged"));
            continue;
        }
        if (variant == 1) {
            d.tick(10);
            CHECK(d.has_error("no backstop for 10 ticks"));
            d.backstop(31, 2, 2, 2);
            CHECK(d.has_error("backstop carried by link 2, link rule from link 1 gives 1"));
            continue;
        }
        d.tick(7);
        CHECK_EQ(d.backstop(31, 2, 1, 1), unsigned(DEC_BACKSTOP));
        model.flush();
        CHECK_EQ(model.slot(31, 2).state, unsigned(ST_REWOUND));
        d.requests_out();

        // a check restarts the edge-still time; the next one finds the live handle
        d.tick(6);
        if (variant == 2) {
            d.backstop(31, 2, 1, 1, false);
            model.flush();
            CHECK(d.has_error("backstop of PSN 2 after 6 ticks with the edge unchanged"));
            continue;
        }
        d.tick(1);
        CHECK_EQ(d.backstop(31, 2, 1, 1), unsigned(DEC_CHECK_LIVE));
        CHECK_EQ(model.credits_in_flight(1), 0u);
        CHECK_EQ(d.csend(1, 31, 2), unsigned(DEC_RESENT));
        d.cack(1, 31, 2);
        d.sweep(31, 5);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
}

// The walker reads the edge a few cycles before the arbiter takes its check, so a check may name
// the edge that a sweep has just left. It is judged against that edge and its own timer.
TEST(backstop_of_the_edge_before_a_move)
{
    for (unsigned wait : {7u, 6u}) {
        ModelConfig config = contract_config();
        config.record_lag_edges = 16;
        TrackerModel model(config);
        Contract d(model);
        d.csend(0, 33, 0);
        d.cack(1, 33, 0);
        d.tick(wait);
        d.sweep(33, 1);
        unsigned decision = d.backstop(33, 0, 1, 1);
        if (wait == 6) {
            CHECK(d.has_error("backstop of PSN 0 after 6 ticks with the edge unchanged"));
            continue;
        }
        CHECK_EQ(decision, unsigned(DEC_CHECK_LIVE));
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

// The arbiter's take of a check restarts the timer, some cycles before the lane takes its handle.
TEST(backstop_restart_at_the_arbiter_take)
{
    for (unsigned wait : {6u, 5u}) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 34, 0);
        d.cack(0, 34, 0);
        d.tick(7);
        uint64_t taken = d.edge + 1;
        d.tick(1);
        CHECK_EQ(d.backstop(34, 0, 0, 0, true, taken), unsigned(DEC_CHECK_LIVE));
        d.tick(wait);
        d.backstop(34, 0, 0, 0);
        if (wait == 5) {
            CHECK(d.has_error("backstop of PSN 0 after 6 ticks with the edge unchanged"));
            continue;
        }
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

// EDGE REFRESH (DR-4)

TEST(edge_refresh_after_programmed_time)
{
    for (unsigned wait : {20u, 21u}) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(1, 3, 0);
        d.cack(1, 3, 0);
        d.sweep(3, 1);
        d.tick(wait);
        RouteRecord route;
        route.edge = d.edge + 2;
        route.preferred = 1;
        route.chosen = 1;
        route.payload = encode_payload(PL_UPDATE, 3, 1);
        route.source = ROUTE_REFRESH;
        model.on_route(route);
        model.flush();
        model.on_transmit(TransmitRecord{d.time + 1, 1, route.payload});
        CHECK_EQ(model.finish(), wait == 21);
        if (wait == 21) {
            CHECK_EQ(model.stats().refreshes, 1ull);
            model.print_errors(stderr);
        } else {
            CHECK(d.has_error("sent again 20 ticks after the last update"));
        }
    }
}

// EDGE RESENT AFTER A LINK STOPS BEING LIVE (R3-5)

// The walker may reach a connection after a newer update of it went out on a live link. One
// resend of the edge is still allowed then, a second one is not.
TEST(edge_resent_after_a_newer_update)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 9, 0);
        d.cack(1, 9, 0);
        d.sweep(9, 1);
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        model.on_link_dead(d.edge, 1);
        d.link_up = 0xD;
        d.csend(0, 9, 1);
        d.cack(2, 9, 1);
        d.sweep(9, 2);
        for (int resend = 0; resend <= variant; resend++) {
            d.edge += 2;
            RouteRecord route;
            route.edge = d.edge;
            route.preferred = 1;
            route.chosen = 2;
            route.link_up = 0xD;
            route.payload = encode_payload(PL_UPDATE, 9, 2);
            route.source = ROUTE_REFRESH;
            model.on_route(route);
            model.flush();
            d.time += 1000;
            model.on_transmit(TransmitRecord{d.time, 2, route.payload});
        }
        CHECK_EQ(model.finish(), variant == 0);
        CHECK_EQ(d.has_error("sent again"), variant == 1);
        if (variant == 0) model.print_errors(stderr);
    }
}

// An engine's XOFF takes the link out of routing but loses nothing, so no resend is owed. An update
// moved off a dead link settles the resend, and a later refresh prefers its new link.
TEST(edge_not_owed_after_xoff_and_settled_by_a_move)
{
    for (int variant = 0; variant < 3; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 9, 0);
        d.cack(1, 9, 0);
        d.sweep(9, 1);
        d.csend(0, 9, 1);
        d.cack(1, 9, 1);
        int line = d.line_of_conn[9];
        d.edge += 1;
        model.on_scan_read(ScanReadRecord{d.edge, unsigned(line)});
        d.edge += 3;
        SweepRecord sweep;
        sweep.edge = d.edge;
        sweep.line = unsigned(line);
        sweep.old_edge = 1;
        sweep.new_edge = 2;
        sweep.link = 1;
        model.on_sweep(sweep);
        d.line_edge[line] = 2;
        d.edge += 2;
        RouteRecord queued;
        queued.edge = d.edge;
        queued.preferred = 1;
        queued.chosen = 1;
        queued.link_up = d.link_up;
        queued.payload = encode_payload(PL_UPDATE, 9, 2);
        model.on_route(queued);
        model.flush();
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        d.link_up = 0xD;
        if (variant == 0) {
            // XOFF only: the queued update goes out on link 1 once the engine lets it
            model.set_link_up(d.edge + 2, 1, true);
            d.link_up = 0xF;
            model.on_transmit(TransmitRecord{d.time + 1, 1, queued.payload});
        } else {
            model.on_link_dead(d.edge, 1);
            RouteRecord move = queued;
            move.edge = d.edge + 2;
            move.preferred = 2;
            move.chosen = 2;
            move.link_up = 0xD;
            move.moved_from = 1;
            model.on_route(move);
            model.flush();
            model.on_transmit(TransmitRecord{d.time + 1, 2, move.payload});
        }
        if (variant == 2) {
            d.edge += 4;
            d.tick(20);
            RouteRecord refresh = queued;
            refresh.edge = d.edge;
            refresh.preferred = 2;
            refresh.chosen = 2;
            refresh.link_up = 0xD;
            refresh.source = ROUTE_REFRESH;
            model.on_route(refresh);
            model.flush();
            model.on_transmit(TransmitRecord{d.time + 2, 2, refresh.payload});
            CHECK_EQ(model.stats().refreshes + model.stats().edge_resends, 1ull);
        }
        CHECK(model.finish());
        model.print_errors(stderr);
    }
}

TEST(edge_resent_after_link_loss)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(0, 9, 0);
        d.cack(1, 9, 0);
        d.sweep(9, 1);
        d.edge += 2;
        model.set_link_up(d.edge, 1, false);
        model.on_link_dead(d.edge, 1);
        d.link_up = 0xD;
        if (variant == 0) {
            RouteRecord route;
            route.edge = d.edge + 2;
            route.preferred = 1;
            route.chosen = 2;
            route.link_up = 0xD;
            route.payload = encode_payload(PL_UPDATE, 9, 1);
            route.source = ROUTE_REFRESH;
            model.on_route(route);
            model.flush();
            model.on_transmit(TransmitRecord{d.time + 1, 2, route.payload});
            CHECK_EQ(model.stats().edge_resends, 1ull);
        }
        CHECK_EQ(model.finish(), variant == 0);
        if (variant == 1) CHECK(d.has_error("owed on a live link"));
        if (variant == 0) model.print_errors(stderr);
    }
}
