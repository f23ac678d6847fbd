#include "check.h"
#include "contract.h"

// LOST REPORTS

namespace {

constexpr uint64_t kLostBit = uint64_t(1) << 42;

// Connection 7 sends PSN 0 to 9 on plane 1, each ACKed, and the edge moves to 10.
void lost_setup(TrackerModel& model, Contract& d)
{
    for (unsigned link = 0; link < kLinks; link++) model.set_receive_up(d.edge, link, true);
    for (uint32_t psn = 0; psn < 10; psn++) {
        d.csend(1, 7, psn);
        d.cack(psn & 3, 7, psn);
    }
    d.sweep(7, 10);
}

void lose_plane(TrackerModel& model, Contract& d, unsigned plane)
{
    d.edge += 2;
    model.on_link_lost(d.edge, plane);
    model.set_receive_up(d.edge, plane, false);
    model.set_link_up(d.edge, plane, false);
    d.link_up &= ~(1u << plane);
}

// The engine reports a send again with bit 42, and the queue takes it.
void report(TrackerModel& model, Contract& d, unsigned link, unsigned conn, uint32_t psn, unsigned path)
{
    uint64_t word = Driver::event_word(EV_SEND, conn, psn, path) | kLostBit;
    d.time += 32000;
    model.on_event_sent(d.time, link, word);
    d.edge += 2;
    model.on_lost_take(LostTakeRecord{d.edge, link, word});
}

void offer(TrackerModel& model, Contract& d, unsigned conn, uint32_t psn, unsigned plane)
{
    d.edge += 2;
    BankOp op;
    op.code = OPC_CHECK;
    op.conn = conn;
    op.psn = psn;
    op.link = plane;
    model.on_lost_issue(LostOpRecord{d.edge, op});
}

void walk_lost(TrackerModel& model, Contract& d, unsigned plane)
{
    d.edge += 2;
    model.on_walk(WalkRecord{d.edge, plane, WALK_LOST, 0, d.head[plane], d.time});
}

}  // namespace

// A send report lost in the pipeline at the loss comes back with bit 42, waits for the walk and
// requests its packet as a CHECK of a slot with no live handle.
TEST(lost_report_requests_its_packet)
{
    TrackerModel model(contract_config());
    Contract d(model);
    lost_setup(model, d);
    uint64_t word = Driver::event_word(EV_SEND, 7, 10, 0x1A);
    d.time += 32000;
    model.on_event_sent(d.time, 1, word);
    model.on_lost_event(1, word);
    lose_plane(model, d, 1);
    report(model, d, 2, 7, 10, 0x1A);
    walk_lost(model, d, 1);
    offer(model, d, 7, 10, 1);
    CHECK_EQ(d.lost_check(7, 10, 2, 2), unsigned(DEC_BACKSTOP));
    CHECK_EQ(model.slot(7, 10).state, unsigned(ST_REWOUND));
    CHECK_EQ(model.highest_sent(7), 9u);
    d.requests_out();
    CHECK_EQ(d.ev(2, EV_RESEND, 7, 10, 0x2A), unsigned(DEC_RESENT));
    CHECK_EQ(d.cack(3, 7, 10), unsigned(DEC_ACKED));
    d.sweep(7, 11);
    CHECK_EQ(model.stats().lost_requests, 1ull);
    CHECK_EQ(model.lost_reports_pending(), size_t(0));
    CHECK(model.finish());
    model.print_errors(stderr);
}

// The report waits at the engine for its own link, which comes back within the window and
// carries both the report and the request.
TEST(lost_report_on_its_own_link)
{
    TrackerModel model(contract_config());
    Contract d(model);
    lost_setup(model, d);
    uint64_t word = Driver::event_word(EV_SEND, 7, 10, 0x1A);
    d.time += 32000;
    model.on_event_sent(d.time, 1, word);
    model.on_lost_event(1, word);
    lose_plane(model, d, 1);
    walk_lost(model, d, 1);
    d.edge += 400;
    model.set_receive_up(d.edge, 1, true);
    model.set_link_up(d.edge, 1, true);
    d.link_up = 0xF;
    d.edge += 40;
    report(model, d, 1, 7, 10, 0x1A);
    offer(model, d, 7, 10, 1);
    CHECK_EQ(d.lost_check(7, 10, 1, 1), unsigned(DEC_BACKSTOP));
    d.requests_out();
    CHECK_EQ(d.ev(1, EV_RESEND, 7, 10, 0x1A), unsigned(DEC_RESENT));
    CHECK_EQ(d.cack(0, 7, 10), unsigned(DEC_ACKED));
    d.sweep(7, 11);
    CHECK_EQ(model.stats().lost_requests, 1ull);
    CHECK_EQ(model.lost_reports_pending(), size_t(0));
    CHECK(model.finish());
    model.print_errors(stderr);
}

// A report the link took before the loss is rewound by the walk, and its lost report then finds
// the walk's live handle.
TEST(lost_report_of_a_rewound_slot)
{
    TrackerModel model(contract_config());
    Contract d(model);
    lost_setup(model, d);
    d.csend(1, 7, 10);
    lose_plane(model, d, 1);
    report(model, d, 3, 7, 10, 0x1A);
    walk_lost(model, d, 1);
    CHECK_EQ(d.rewind(RW_LOST_LINK, 1, 10, 2, 2, 10), unsigned(DEC_REWOUND));
    offer(model, d, 7, 10, 1);
    CHECK_EQ(d.lost_check(7, 10, 2, 2), unsigned(DEC_CHECK_LIVE));
    CHECK_EQ(model.credits_in_flight(2), 1u);
    d.requests_out();
    CHECK_EQ(d.ev(2, EV_RESEND, 7, 10, 0x2A), unsigned(DEC_RESENT));
    d.cack(0, 7, 10);
    d.sweep(7, 11);
    CHECK_EQ(model.stats().requests, 1ull);
    CHECK(model.finish());
    model.print_errors(stderr);
}

// Held until the walk of its plane has started, and only a CHECK with its own fields.
TEST(lost_report_held_until_the_walk)
{
    {
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        report(model, d, 2, 7, 10, 0x1A);
        offer(model, d, 7, 10, 1);
        model.flush();
        CHECK(d.has_error("offered before the lost-link walk of plane 1"));
    }
    {
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        report(model, d, 2, 7, 10, 0x1A);
        report(model, d, 2, 7, 11, 0x1B);
        walk_lost(model, d, 1);
        offer(model, d, 7, 11, 2);
        model.flush();
        CHECK(d.has_error("offered with OP_LINK 2, its plane is 1"));
        CHECK(d.has_error("offered ahead of conn 7 PSN 10 of plane 1"));
        d.lost_check(7, 11, 3, 3);
        CHECK(d.has_error("lost-report CHECK of plane 1 carried by link 3, link rule gives 2"));
    }
    {
        // a report never offered is left at the end
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        report(model, d, 2, 7, 10, 0x1A);
        walk_lost(model, d, 1);
        CHECK(!model.finish());
        CHECK(d.has_error("never offered to the arbiter"));
    }
    {
        // only a send or resend with bit 42 goes to the queue
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        uint64_t ack = Driver::event_word(EV_ACK, 7, 10, 0x1A) | kLostBit;
        uint64_t plain = Driver::event_word(EV_SEND, 7, 11, 0x1B);
        model.on_event_sent(d.time + 1, 2, ack);
        model.on_event_sent(d.time + 2, 2, plain);
        d.edge += 2;
        model.on_lost_take(LostTakeRecord{d.edge, 2, ack});
        d.edge += 2;
        model.on_lost_take(LostTakeRecord{d.edge, 2, plain});
        model.flush();
        CHECK(d.has_error("lost-report queue took an ACK of PSN 10"));
        CHECK(d.has_error("lost-report queue took a send of PSN 11 without bit 42"));
    }
}

// Outside [edge, edge + 2,048) a report is dropped as a protocol error, and only there.
TEST(lost_report_outside_the_window_dropped)
{
    for (int variant = 0; variant < 4; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        uint32_t psn = variant == 1 ? 12 : variant == 3 ? 2110 : 3;
        report(model, d, 2, 7, psn, 0x10 | (psn & 15));
        walk_lost(model, d, 1);
        offer(model, d, 7, psn, 1);
        if (variant == 2) {
            d.lost_check(7, psn, 2, 2, false);
            model.flush();
            CHECK(d.has_error("lost-report CHECK of PSN 3 outside the window of edge 10"));
            continue;
        }
        d.edge += 3;
        BankOp op;
        op.code = OPC_CHECK;
        op.conn = 7;
        op.psn = psn;
        op.link = 2;
        model.on_lost_drop(LostOpRecord{d.edge, op});
        model.flush();
        // behind the edge is no protocol error, beyond the window is
        CHECK_EQ(model.stats().lost_dropped, 1ull);
        CHECK_EQ(model.stats().protocol, variant == 3 ? 1ull : 0ull);
        if (variant == 1) {
            CHECK(d.has_error("lost report of PSN 12 dropped, it lies in the window of edge 10"));
            continue;
        }
        CHECK(model.finish());
        model.print_errors(stderr);
    }
}

// Honoured from the loss to 8,192 edges after the link is up again; elsewhere an ordinary send.
TEST(lost_report_honoured_only_in_the_window)
{
    {
        // no loss: an ordinary send on the link it came in on
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        CHECK_EQ(d.ev(2, EV_SEND, 7, 10, 0x1A, true), unsigned(DEC_NEW));
        CHECK_EQ(model.slot(7, 10).ring, 2u);
        d.cack(1, 7, 10);
        d.sweep(7, 11);
        CHECK_EQ(model.stats().lost_ignored, 1ull);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
    for (uint64_t after : {8100ull, 8300ull}) {
        // the link back at edge up: honoured until up + 8,192
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        walk_lost(model, d, 1);
        d.edge += 200;
        uint64_t up = d.edge;
        model.set_receive_up(up, 1, true);
        model.set_link_up(up, 1, true);
        d.link_up = 0xF;
        CHECK(model.lost_window(1, up + 8191));
        CHECK(!model.lost_window(1, up + 8192));
        d.edge = up + after;
        d.ev(2, EV_SEND, 7, 10, 0x1A, true);
        d.tick();
        if (after == 8100) {
            CHECK(d.has_error("send of PSN 10 with bit 42 steered, the window of plane 1 is open"));
            continue;
        }
        d.cack(1, 7, 10);
        d.sweep(7, 11);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
    {
        // a new loss restarts the window, and a host reset alone opens none
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        lose_plane(model, d, 1);
        d.edge += 100;
        model.set_receive_up(d.edge, 1, true);
        d.edge += 5000;
        model.on_link_lost(d.edge, 1);
        model.set_receive_up(d.edge, 1, false);
        d.edge += 100;
        model.set_receive_up(d.edge, 1, true);
        CHECK(model.lost_window(1, d.edge + 8000));
        d.edge += 9000;
        model.set_receive_up(d.edge, 0, false);
        d.edge += 100;
        model.set_receive_up(d.edge, 0, true);
        CHECK(!model.lost_window(0, d.edge));
        report(model, d, 2, 7, 10, 0x0A);
        d.tick(2);
        CHECK(d.has_error("send of PSN 10 with bit 42 taken as a lost report, the window of plane 0 is closed"));
    }
}

// The RTL's lost_window follows the taps within the lag.
TEST(lost_window_tap_follows_the_loss)
{
    for (int variant = 0; variant < 3; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        lost_setup(model, d);
        model.set_lost_window(d.edge, 0);
        lose_plane(model, d, 3);
        uint64_t lost = d.edge;
        model.set_lost_window(lost + (variant == 1 ? 9 : 2), 0x8);
        d.edge += 400;
        uint64_t up = d.edge;
        model.set_receive_up(up, 3, true);
        if (variant != 2) model.set_lost_window(up + 8193, 0);
        d.edge = up + 8400;
        d.tick();
        if (variant == 1) {
            CHECK(d.has_error("lost_window of plane 3 did not open at the loss"));
            CHECK(d.has_error("lost_window of plane 3 opened with no loss or link up to match"));
            continue;
        }
        if (variant == 2) {
            CHECK(d.has_error("lost_window of plane 3 did not close 8192 edges after the link came up"));
            continue;
        }
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}
