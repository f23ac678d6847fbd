#include <vector>

#include "check.h"
#include "driver.h"

namespace {

ModelConfig later_config(unsigned timeout_ticks)
{
    ModelConfig config;
    config.timeout_units = true;
    config.timeout_ticks = timeout_ticks;
    config.timeout_slack_ticks = 1;
    return config;
}

void ticks(TrackerModel& model, Driver& d, unsigned count)
{
    for (unsigned i = 0; i < count; i++) {
        d.edge += 8;
        model.timer_tick(d.edge);
    }
}

struct Request {
    unsigned conn;
    uint32_t psn;
    unsigned link;
};

void send_requests(Driver& d, const std::vector<Request>& requests)
{
    for (const Request& r : requests) d.route_and_send(PL_REQUEST, r.conn, r.psn, r.link);
}

}  // namespace

// HANDLE RINGS

TEST(full_rings_and_lost_plane)
{
    TrackerModel model(later_config(1000));
    Driver d(model);

    // every ring full by live handles: 24 windows of 2048, PSN p on link p mod 4
    for (unsigned conn = 0; conn < kLines; conn++)
        for (uint32_t psn = 0; psn < kWindow; psn++) d.send(psn & 3, conn, psn);
    model.flush();
    for (unsigned ring = 0; ring < kLinks; ring++) {
        CHECK_EQ(model.ring_status(ring).room, 0u);
        CHECK_EQ(model.ring_status(ring).live, kHandles);
    }
    CHECK(model.ok());

    d.edge += 10;
    model.set_link_up(d.edge, 1, false);
    d.link_up = 0xD;

    std::vector<Request> requests;
    unsigned resends = 0;
    for (unsigned i = 0; i < kHandles; i++) {
        RingStatus status = model.ring_status(1);
        CHECK(status.has_tail);
        d.edge += 2;
        RewindResult r = model.rewind(d.edge, RW_LOST_LINK, 1, status.tail);
        if (!r.legal || !r.acted || r.waiting || r.request_link != 2 || r.new_ring != 1) {
            CHECK(r.legal && r.acted && !r.waiting);
            CHECK_EQ(r.request_link, 2u);
            CHECK_EQ(r.new_ring, 1u);
            break;
        }
        requests.push_back(Request{r.conn, r.psn, 2});

        // A resend into full ring 0 rewinds that ring's oldest handle once; the rewind finds
        // every ring full and waits instead of rewinding another ring's handle.
        if (i % 4000 == 1000) {
            uint64_t before = model.stats().early_rewinds;
            uint32_t psn = 8 * resends + 4;
            d.event(0, EV_RESEND, 0, psn, psn & 15);
            model.flush();
            CHECK_EQ(model.stats().early_rewinds, before + 1);
            CHECK_EQ(model.slot(0, 8 * resends).state, unsigned(ST_REWOUND));
            CHECK(model.handle_live(0, model.slot(0, 8 * resends).handle));
            requests.push_back(Request{0, 8 * resends, 0});
            d.head[0] = model.ring_status(0).head;
            resends++;
        }
    }
    CHECK_EQ(resends, 3u);
    CHECK_EQ(model.stats().early_rewinds, 3ull);
    CHECK_EQ(model.ring_status(1).live, kHandles);
    CHECK_EQ(model.ring_status(0).room, 0u);

    send_requests(d, requests);
    CHECK(model.finish());
    model.print_errors(stderr);
}

TEST(lost_link_walk_order_and_completion)
{
    TrackerModel model(later_config(1000));
    Driver d(model);
    for (uint32_t psn = 0; psn < 3; psn++) d.send(1, 5, psn);
    d.edge += 2;
    model.set_link_up(d.edge, 1, false);
    d.link_up = 0xD;
    RewindResult r = model.rewind(d.edge + 2, RW_LOST_LINK, 1, 1);
    CHECK(!r.legal);
    CHECK(d.has_error("out of walk order"));
    r = model.rewind(d.edge + 4, RW_LOST_LINK, 1, 0);
    CHECK(r.legal && r.acted);
    CHECK_EQ(r.request_link, 2u);
    CHECK_EQ(r.new_ring, 2u);
    CHECK_EQ(model.slot(5, 0).state, unsigned(ST_REWOUND));
    CHECK(!model.finish());
    CHECK(d.has_error("walk of ring 1 left handle 1 live"));
}

// TIMEOUTS

TEST(timeout_walk_in_send_order)
{
    {
        TrackerModel model(later_config(3));
        Driver d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.send(0, 11, psn);
        ticks(model, d, 2);
        CHECK(!model.rewind(d.edge, RW_TIMEOUT, 0, 0).legal);
        CHECK(d.has_error("aged only 2 ticks"));
    }
    {
        TrackerModel model(later_config(3));
        Driver d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.send(0, 11, psn);
        ticks(model, d, 3);
        CHECK(!model.rewind(d.edge, RW_TIMEOUT, 0, 1).legal);
        CHECK(d.has_error("not the ring's oldest live handle"));
    }
    {
        TrackerModel model(later_config(3));
        Driver d(model);
        for (uint32_t psn : {0u, 4u, 8u}) d.send(0, 11, psn);
        ticks(model, d, 3);
        std::vector<Request> requests;
        for (unsigned handle = 0; handle < 3; handle++) {
            RewindResult r = model.rewind(d.edge, RW_TIMEOUT, 0, handle);
            CHECK(r.legal && r.acted && !r.waiting);
            CHECK_EQ(r.new_ring, 0u);
            CHECK_EQ(r.new_handle, 3 + handle);
            CHECK_EQ(r.request, encode_payload(PL_REQUEST, 11, 4 * handle));
            requests.push_back(Request{11, 4 * handle, r.request_link});
        }
        CHECK_EQ(model.slot(11, 4).state, unsigned(ST_REWOUND));
        CHECK_EQ(model.slot(11, 4).handle, 4u);
        CHECK(model.ok());

        // no retransmitted send in time: the request of PSN 0 is repeated, the others overdue
        ticks(model, d, 3);
        RewindResult repeat = model.rewind(d.edge, RW_TIMEOUT, 0, 3);
        CHECK(repeat.legal && repeat.acted);
        CHECK_EQ(repeat.request, encode_payload(PL_REQUEST, 11, 0));
        CHECK_EQ(model.slot(11, 0).retries, 0u);
        requests.push_back(Request{11, 0, repeat.request_link});
        CHECK(model.ok());
        ticks(model, d, 2);
        CHECK(d.has_error("aged 5 ticks without a rewind"));
        send_requests(d, requests);
    }
}

TEST(ageing_stops_during_xoff)
{
    TrackerModel model(later_config(3));
    Driver d(model);
    d.send(2, 12, 0);
    d.edge += 2;
    model.set_xoff_held(d.edge, true);
    ticks(model, d, 10);
    CHECK(model.ok());
    CHECK(!model.rewind(d.edge, RW_TIMEOUT, 2, 0).legal);
    CHECK(d.has_error("aged only 0 ticks"));

    TrackerModel second(later_config(3));
    Driver e(second);
    e.send(2, 12, 0);
    ticks(second, e, 5);
    CHECK(e.has_error("aged 5 ticks without a rewind"));
}

TEST(silent_path_rewound_only_where_path_matches)
{
    TrackerModel model(later_config(3));
    Driver d(model);
    d.event(0, EV_SEND, 20, 0, 0x05);
    d.event(0, EV_SEND, 20, 4, 0x06);
    d.event(0, EV_SEND, 21, 0, 0x05);
    d.event(0, EV_SEND, 21, 4, 0x07);
    ticks(model, d, 2);
    d.event(1, EV_ACK, 20, 8, 0x06);
    ticks(model, d, 2);

    CHECK(!model.rewind(d.edge, RW_PATH_SILENCE, 0, 1, 0x06).legal);
    CHECK(d.has_error("silence rewind of path 6"));

    TrackerModel clean(later_config(3));
    Driver c(clean);
    c.event(0, EV_SEND, 20, 0, 0x05);
    c.event(0, EV_SEND, 20, 4, 0x06);
    c.event(0, EV_SEND, 21, 0, 0x05);
    c.event(0, EV_SEND, 21, 4, 0x07);
    ticks(clean, c, 2);
    c.event(1, EV_ACK, 20, 8, 0x06);
    ticks(clean, c, 2);
    std::vector<Request> requests;
    for (unsigned handle = 0; handle < 4; handle++) {
        RewindResult r = clean.rewind(c.edge, RW_PATH_SILENCE, 0, handle, 0x05);
        CHECK(r.legal);
        CHECK_EQ(r.acted, handle == 0 || handle == 2);
        if (r.acted) requests.push_back(Request{r.conn, r.psn, r.request_link});
    }
    CHECK_EQ(clean.slot(20, 0).state, unsigned(ST_REWOUND));
    CHECK_EQ(clean.slot(21, 0).state, unsigned(ST_REWOUND));
    CHECK_EQ(clean.slot(20, 4).state, unsigned(ST_OUTSTANDING));
    CHECK_EQ(clean.slot(21, 4).state, unsigned(ST_OUTSTANDING));
    CHECK(clean.handle_live(0, 1));
    CHECK(clean.handle_live(0, 3));
    CHECK_EQ(requests.size(), size_t(2));
    send_requests(c, requests);
    CHECK(clean.finish());
    clean.print_errors(stderr);
}

// REQUESTS

TEST(queued_request_discarded_after_ack)
{
    for (int variant = 0; variant < 3; variant++) {
        TrackerModel model(later_config(3));
        Driver d(model);
        d.send(2, 40, 0);
        ticks(model, d, 3);
        RewindResult r = model.rewind(d.edge, RW_TIMEOUT, 2, 0);
        CHECK(r.acted);
        CHECK_EQ(r.new_ring, 2u);
        CHECK_EQ(r.new_handle, 1u);
        CHECK(model.handle_live(2, 1));
        d.ack(0, 40, 0);
        model.flush();
        CHECK(!model.handle_live(2, 1));
        d.edge += 2;
        if (variant == 0) {
            CHECK(!model.request_check(d.edge, r.request, false));
            CHECK_EQ(model.stats().requests_discarded, 1ull);
            d.sweep(40, 1);
            CHECK(model.finish());
            model.print_errors(stderr);
        } else if (variant == 1) {
            model.request_check(d.edge, r.request, true);
            CHECK(d.has_error("kept, model discards it"));
        } else {
            d.route_and_send(PL_REQUEST, 40, 0, r.request_link);
            CHECK(d.has_error("left its slot"));
            CHECK(d.has_error("which is acknowledged"));
        }
    }
}

TEST(idle_connection_never_requested)
{
    TrackerModel model(later_config(4));
    Driver d(model);
    for (uint32_t psn = 0; psn < 10; psn++) {
        d.send(psn & 3, 30, psn);
        d.ack(0, 30, psn);
    }
    d.sweep(30, 10);
    ticks(model, d, 10);
    CHECK(model.ok());
    RewindResult r = model.backstop(d.edge, 30, 0);
    CHECK(!r.legal);
    CHECK(d.has_error("nothing at or beyond it was reported sent"));

    // a hole left by a lost send record is requested, but only after the timeout
    TrackerModel early(later_config(4));
    Driver e(early);
    for (uint32_t psn : {0u, 1u, 3u, 4u}) e.send(psn & 3, 31, psn);
    e.ack(0, 31, 0);
    e.ack(1, 31, 1);
    e.sweep(31, 2);
    ticks(early, e, 3);
    CHECK(!early.backstop(e.edge, 31, 1).legal);
    CHECK(e.has_error("after 3 ticks without a handle"));

    TrackerModel hole(later_config(4));
    Driver h(hole);
    for (uint32_t psn : {0u, 1u, 3u, 4u}) h.send(psn & 3, 31, psn);
    h.ack(0, 31, 0);
    h.ack(1, 31, 1);
    h.sweep(31, 2);
    ticks(hole, h, 4);
    r = hole.backstop(h.edge, 31, 1);
    CHECK(r.legal && r.acted && !r.waiting);
    CHECK_EQ(r.request, encode_payload(PL_REQUEST, 31, 2));
    CHECK_EQ(r.new_ring, 1u);
    CHECK_EQ(hole.slot(31, 2).state, unsigned(ST_REWOUND));
    h.head[1] = r.new_handle + 1;
    h.route_and_send(PL_REQUEST, 31, 2, r.request_link);
    CHECK_EQ(h.send(1, 31, 2), unsigned(DEC_RESENT));
    CHECK(hole.finish());
    hole.print_errors(stderr);
}

TEST(edge_refresh_after_programmed_time)
{
    for (uint64_t wait : {uint64_t(100), uint64_t(600)}) {
        ModelConfig config;
        config.refresh_edges = 500;
        TrackerModel model(config);
        Driver d(model);
        d.send(0, 3, 0);
        d.ack(1, 3, 0);
        d.sweep(3, 1);
        d.edge += wait;
        bool legal = model.edge_refresh(d.edge, 3, 1);
        CHECK_EQ(legal, wait == 600);
        if (legal) d.route_and_send(PL_UPDATE, 3, 1, 1);
        CHECK_EQ(model.finish(), wait == 600);
        if (wait == 600) model.print_errors(stderr);
    }
}

// MISSES AND EVICTION

namespace {

ModelConfig miss_config()
{
    ModelConfig config;
    config.parked_age_limit = 1000;
    config.idle_evict_edges = 300;
    config.parked_slack_edges = 100;
    return config;
}

// Fills the 24 lines, keeps lines 1..23 busy and parks one send of connection 500.
uint64_t park_25th(TrackerModel& model, Driver& d, uint64_t* line0_use = nullptr)
{
    for (unsigned conn = 0; conn < kLines; conn++) {
        d.send(conn & 3, conn, 0);
        d.ack(conn & 3, conn, 0);
        if (conn == 0 && line0_use) *line0_use = d.edge - 2;
        d.sweep(conn, 1);
    }
    CHECK_EQ(d.send(1, 500, 0), 100u + OUT_PARKED);
    uint64_t parked_at = d.edge;
    for (uint32_t psn = 1; psn < 6; psn++)
        for (unsigned conn = 1; conn < kLines; conn++) d.send(conn & 3, conn, psn);
    model.flush();
    return parked_at;
}

}  // namespace

TEST(quiet_25th_connection_filled)
{
    TrackerModel model(miss_config());
    Driver d(model);
    uint64_t parked_at = park_25th(model, d);
    CHECK_EQ(model.parked_count(), 1u);
    CHECK(d.edge < parked_at + 1000);

    model.advance(parked_at + 1000);
    model.set_parked_xoff(parked_at + 1000, true);
    CHECK(model.ok());
    d.edge = parked_at + 1300;
    CHECK(model.evict(d.edge, 0));
    CHECK(model.fill(d.edge + 2, 0, 500));

    SteerRecord replay;
    replay.edge = d.edge + 4;
    replay.link = 1;
    replay.event = Driver::event_word(EV_SEND, 500, 0, (1 << 4) | 0);
    replay.outcome = OUT_DISPATCHED;
    replay.edge_used = 0;
    replay.line = 0;
    replay.replay = true;
    model.on_steer(replay);
    BankOp op;
    op.code = OPC_SEND;
    op.line = 0;
    op.psn = 0;
    op.path = 0x10;
    op.link = 1;
    op.conn = 500;
    op.ring = 1;
    op.handle = d.head[1]++;
    d.edge += 4;
    CHECK_EQ(d.commit(op), unsigned(DEC_NEW));
    model.set_parked_xoff(d.edge + 2, false);
    model.advance(d.edge + 2000);
    CHECK_EQ(model.parked_count(), 0u);
    CHECK_EQ(model.line_of(500), 0);
    CHECK(model.finish());
    model.print_errors(stderr);
}

TEST(parked_age_and_eviction_rules)
{
    {
        TrackerModel model(miss_config());
        Driver d(model);
        uint64_t parked_at = park_25th(model, d);
        model.advance(parked_at + 1101);
        CHECK(d.has_error("with no XOFF"));
        model.set_parked_xoff(parked_at + 1102, true);
        model.advance(parked_at + 1401);
        CHECK(d.has_error("its connection is not filled"));
    }
    {
        TrackerModel model(miss_config());
        Driver d(model);
        uint64_t parked_at = park_25th(model, d);
        model.set_parked_xoff(parked_at + 10, true);
        CHECK(d.has_error("none at the age limit"));
    }
    {
        TrackerModel model(miss_config());
        Driver d(model);
        uint64_t line0_use = 0;
        uint64_t parked_at = park_25th(model, d, &line0_use);
        CHECK(!model.evict(parked_at + 1300, 5));
        CHECK(d.has_error("line 0 was used less recently"));
        CHECK(!model.evict(line0_use + 100, 0));
        CHECK(d.has_error("idle for only"));
        CHECK(model.evict(parked_at + 1300, 0));
        CHECK(!model.fill(parked_at + 1302, 0, 600));
        CHECK(d.has_error("ahead of connection 500"));
    }
}
