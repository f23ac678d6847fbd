#include "check.h"
#include "driver.h"

namespace {

SteerRecord steer_record(TrackerModel& model, uint64_t edge, unsigned link, unsigned type, unsigned conn,
                         uint32_t psn, unsigned outcome, uint32_t edge_used, unsigned line)
{
    SteerRecord rec;
    rec.edge = edge;
    rec.link = link;
    rec.event = Driver::event_word(type, conn, psn, link << 4);
    rec.outcome = outcome;
    rec.edge_used = edge_used;
    rec.line = line;
    model.on_event_sent(edge * 12500, link, rec.event);
    return rec;
}

}  // namespace

// STEERING

TEST(window_classification_wraps)
{
    const uint32_t edge = 0xFFFF00;
    CHECK_EQ(classify_window(edge, 0xFFFF00), unsigned(OUT_DISPATCHED));
    CHECK_EQ(classify_window(edge, 0xFFFFFF), unsigned(OUT_DISPATCHED));
    CHECK_EQ(classify_window(edge, 0x000000), unsigned(OUT_DISPATCHED));
    CHECK_EQ(classify_window(edge, 0x0006FF), unsigned(OUT_DISPATCHED));
    CHECK_EQ(classify_window(edge, 0x000700), unsigned(OUT_PROTOCOL));
    CHECK_EQ(classify_window(edge, 0xFFFEFF), unsigned(OUT_BEHIND));
    CHECK_EQ(classify_window(edge, (edge + (1u << 23)) & kPsnMask), unsigned(OUT_BEHIND));
    CHECK_EQ(classify_window(edge, (edge + (1u << 23) - 1) & kPsnMask), unsigned(OUT_PROTOCOL));
    CHECK_EQ(classify_window(0, 0x7FF), unsigned(OUT_DISPATCHED));
    CHECK_EQ(classify_window(0, 0x800), unsigned(OUT_PROTOCOL));
    CHECK_EQ(classify_window(0, kPsnMask), unsigned(OUT_BEHIND));
}

TEST(steering_outcome_follows_edge_used)
{
    TrackerModel model;
    Driver d(model);
    for (uint32_t psn = 0; psn < 10; psn++) {
        d.send(psn & 3, 60, psn);
        d.ack((psn + 1) & 3, 60, psn);
    }
    d.sweep(60, 10);
    model.flush();
    CHECK(model.ok());

    // A lagging copy of the edge is allowed and its classification stands.
    uint64_t edge = d.edge + 10;
    model.on_steer(steer_record(model, edge, 0, EV_ACK, 60, 5, OUT_DISPATCHED, 0, 0));
    BankOp op;
    op.code = OPC_ACK;
    op.line = 0;
    op.psn = 5;
    op.path = 0;
    op.link = 0;
    op.conn = 60;
    d.edge = edge;
    CHECK_EQ(d.commit(op), unsigned(DEC_DUP_ACK));
    model.flush();
    CHECK(model.ok());

    // the edge copy never goes back once the new one was used
    model.on_steer(steer_record(model, d.edge + 2, 1, EV_ACK, 60, 9, OUT_BEHIND, 10, 0));
    model.on_steer(steer_record(model, d.edge + 4, 1, EV_ACK, 60, 9, OUT_DISPATCHED, 0, 0));
    model.flush();
    CHECK(d.has_error("used edge 0, not published"));

    TrackerModel second;
    Driver e(second);
    e.send(0, 61, 0);
    second.on_steer(steer_record(second, e.edge + 2, 1, EV_SEND, 61, 3000, OUT_DISPATCHED, 0, 0));
    second.on_steer(steer_record(second, e.edge + 4, 1, EV_SEND, 61, 2, OUT_DISPATCHED, 7, 0));
    second.on_steer(steer_record(second, e.edge + 6, 2, EV_ACK, 61, 0xFFFFF0, OUT_PROTOCOL, 0, 0));
    second.flush();
    Driver probe(second);
    CHECK(probe.has_error("PSN 3000 against edge 0: dispatched, expected protocol error"));
    CHECK(probe.has_error("used edge 7"));
    CHECK(probe.has_error("expected behind edge"));
}

TEST(allocation_of_24_lines_and_parking)
{
    TrackerModel model;
    Driver d(model);
    for (unsigned i = 0; i < kLines; i++) {
        CHECK_EQ(d.send(i & 3, 200 + i, 0), unsigned(DEC_NEW));
        model.flush();
        CHECK_EQ(model.line_of(200 + i), int(i));
    }
    CHECK_EQ(d.send(1, 224, 0), 100u + OUT_PARKED);
    CHECK_EQ(d.ack(2, 224, 0), 100u + OUT_PARKED);
    CHECK_EQ(d.ack(3, 205, 0), unsigned(DEC_ACKED));
    model.flush();
    CHECK_EQ(model.line_of(224), -1);
    CHECK_EQ(model.parked_count(), 2u);
    CHECK_EQ(model.connection_of(23), 223);
    d.sweep(205, 1);
    CHECK(model.finish());
    model.print_errors(stderr);

    // wrong line, a park while a line is free, and a 25th connection dispatched
    TrackerModel second;
    Driver e(second);
    e.send(0, 1, 0);
    second.on_steer(steer_record(second, e.edge + 2, 1, EV_SEND, 2, 0, OUT_DISPATCHED, 0, 3));
    second.on_steer(steer_record(second, e.edge + 4, 2, EV_SEND, 4, 0, OUT_PARKED, 0, 0));
    second.flush();
    Driver probe(second);
    CHECK(probe.has_error("allocated line 3, expected line 1"));
    CHECK(probe.has_error("parked although line 2 was free"));

    TrackerModel third;
    Driver f(third);
    for (unsigned i = 0; i < kLines; i++) f.send(0, i, 0);
    third.on_steer(steer_record(third, f.edge + 2, 1, EV_SEND, 600, 0, OUT_DISPATCHED, 0, 0));
    third.flush();
    CHECK(Driver(third).has_error("miss with no free line was dispatched"));
}

TEST(allocation_same_edge_any_order)
{
    TrackerModel model;
    model.on_steer(steer_record(model, 10, 0, EV_SEND, 70, 0, OUT_DISPATCHED, 0, 1));
    model.on_steer(steer_record(model, 10, 1, EV_SEND, 71, 0, OUT_DISPATCHED, 0, 0));
    model.flush();
    CHECK(model.ok());
    CHECK_EQ(model.line_of(70), 1);
    CHECK_EQ(model.line_of(71), 0);
    model.print_errors(stderr);
}

// SWEEPS

namespace {

// Sends 0..3 of a connection on line 0 and ACKs 0 and 1; returns the pending ACK of PSN 2.
BankOp sweep_setup(Driver& d, unsigned conn)
{
    for (uint32_t psn = 0; psn < 4; psn++) d.send(psn, conn, psn);
    d.ack(0, conn, 0);
    d.ack(1, conn, 1);
    BankOp op;
    d.steer(2, EV_ACK, conn, 2, 0x22, &op);
    return op;
}

}  // namespace

TEST(sweep_snapshot_at_last_read)
{
    // ACK of PSN 2 commits after the only read: the sweep stops at 2.
    {
        TrackerModel model;
        Driver d(model);
        BankOp op = sweep_setup(d, 50);
        uint64_t read = d.edge + 2;
        model.on_scan_read(ScanReadRecord{read, 0});
        d.commit(op, read + 1);
        model.on_sweep(SweepRecord{read + 4, 0, 0, 2, 1});
        d.edge = read + 4;
        d.line_edge[0] = 2;
        d.route_and_send(PL_UPDATE, 50, 2, 1);
        d.line_ack_link[0] = 2;
        d.sweep(50, 3);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
    // the same case reported as 3 is a window past an unacked slot at the snapshot
    {
        TrackerModel model;
        Driver d(model);
        BankOp op = sweep_setup(d, 50);
        uint64_t read = d.edge + 2;
        model.on_scan_read(ScanReadRecord{read, 0});
        d.commit(op, read + 1);
        model.on_sweep(SweepRecord{read + 4, 0, 0, 3, 2});
        model.flush();
        CHECK(d.has_error("ended at 3, model 2"));
    }
    // a commit at the read edge itself is seen by that read
    {
        TrackerModel model;
        Driver d(model);
        BankOp op = sweep_setup(d, 50);
        uint64_t read = d.edge + 2;
        d.commit(op, read);
        model.on_scan_read(ScanReadRecord{read, 0});
        model.on_sweep(SweepRecord{read + 4, 0, 0, 3, 2});
        d.edge = read + 4;
        d.line_edge[0] = 3;
        d.route_and_send(PL_UPDATE, 50, 3, 2);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
    // with two reads the snapshot is the later one
    {
        TrackerModel model;
        Driver d(model);
        BankOp op = sweep_setup(d, 50);
        uint64_t read = d.edge + 2;
        model.on_scan_read(ScanReadRecord{read, 0});
        d.commit(op, read + 1);
        model.on_scan_read(ScanReadRecord{read + 2, 0});
        model.on_sweep(SweepRecord{read + 4, 0, 0, 3, 2});
        d.edge = read + 4;
        d.line_edge[0] = 3;
        d.route_and_send(PL_UPDATE, 50, 3, 2);
        CHECK(model.finish());
        model.print_errors(stderr);
    }
}

TEST(sweep_link_ties_to_higher_bank)
{
    for (unsigned reported : {0u, 3u}) {
        TrackerModel model;
        Driver d(model);
        for (uint32_t psn = 0; psn < 3; psn++) d.send(psn, 80, psn);
        d.ack(0, 80, 0);
        BankOp bank1, bank2;
        d.steer(3, EV_ACK, 80, 1, 0x01, &bank1);
        d.steer(0, EV_ACK, 80, 2, 0x02, &bank2);
        uint64_t at = d.edge + 3;
        d.commit(bank2, at);
        d.commit(bank1, at, false);
        // an ACK committed after the read does not move the link
        BankOp late;
        d.send(1, 80, 3);
        d.steer(1, EV_ACK, 80, 3, 0x03, &late);
        uint64_t read = d.edge + 2;
        model.on_scan_read(ScanReadRecord{read, 0});
        d.commit(late, read + 1);
        model.on_sweep(SweepRecord{read + 3, 0, 0, 3, reported});
        model.flush();
        if (reported == 0) {
            CHECK(model.ok());
            model.print_errors(stderr);
        } else {
            CHECK(d.has_error("update on link 3, model link 0"));
        }
    }
}

TEST(sweep_needs_a_read)
{
    TrackerModel model;
    Driver d(model);
    d.send(0, 5, 0);
    d.ack(0, 5, 0);
    model.on_sweep(SweepRecord{d.edge + 2, 0, 0, 1, 0});
    model.flush();
    CHECK(d.has_error("without a scan read"));
}

// UPDATES AT THE PINS

TEST(update_streams_per_connection_and_link)
{
    TrackerModel model;
    Driver d(model);
    d.send(0, 90, 0);
    d.ack(2, 90, 0);
    d.link_up = 0xF & ~(1u << 2);
    d.sweep(90, 1);
    CHECK_EQ(model.expected_pending(90, 3), 0u);
    CHECK(model.ok());

    // routed but a different payload at the pins
    d.send(0, 90, 1);
    d.ack(1, 90, 1);
    d.link_up = 0xF;
    model.flush();
    d.edge += 1;
    model.on_scan_read(ScanReadRecord{d.edge, 0});
    model.on_sweep(SweepRecord{d.edge + 3, 0, 1, 2, 1});
    model.on_route(RouteRecord{d.edge + 5, 1, 1, encode_payload(PL_UPDATE, 90, 2), 0xF});
    model.on_transmit(TransmitRecord{1, 1, encode_payload(PL_UPDATE, 90, 3)});
    CHECK(d.has_error("expected type 1 PSN 2"));

    // wrong link choice and an update that never leaves
    TrackerModel second;
    Driver e(second);
    e.send(0, 91, 0);
    e.ack(1, 91, 0);
    second.flush();
    e.edge += 1;
    second.on_scan_read(ScanReadRecord{e.edge, 0});
    second.on_sweep(SweepRecord{e.edge + 3, 0, 0, 1, 1});
    second.on_route(RouteRecord{e.edge + 5, 1, 3, encode_payload(PL_UPDATE, 91, 1), 0x1});
    CHECK(!second.finish());
    CHECK(e.has_error("chose 3, expected 0"));
    CHECK(e.has_error("update PSN 1 on link 3 never reached the pins"));

    // a payload nobody expects
    TrackerModel third;
    third.on_transmit(TransmitRecord{5, 0, encode_payload(PL_UPDATE, 1, 1)});
    CHECK(Driver(third).has_error("none expected"));
}

TEST(update_latency_bound)
{
    for (uint64_t limit : {uint64_t(1000000), uint64_t(10000)}) {
        ModelConfig config;
        config.update_latency_limit = limit;
        TrackerModel model(config);
        Driver d(model);
        d.send(0, 4, 0);
        d.ack(1, 4, 0);
        d.sweep(4, 1);
        model.finish();
        CHECK_EQ(model.ok(), limit == 1000000);
        CHECK_EQ(model.stats().max_update_latency, 50000ull);
    }
}

// EVENT ACCOUNTING

TEST(sent_events_taken_once_in_order)
{
    uint64_t a = Driver::event_word(EV_SEND, 9, 0, 0);
    uint64_t b = Driver::event_word(EV_SEND, 9, 1, 1);
    uint64_t c = Driver::event_word(EV_SEND, 9, 2, 2);
    for (int variant = 0; variant < 3; variant++) {
        TrackerModel model;
        model.on_event_sent(1, 0, a);
        model.on_event_sent(2, 0, b);
        model.on_event_sent(3, 0, c);
        model.on_steer(SteerRecord{10, 0, a, OUT_PROTOCOL, 5, 0, false});
        if (variant == 2) {
            model.on_steer(SteerRecord{12, 0, c, OUT_PROTOCOL, 5, 0, false});
            model.on_steer(SteerRecord{14, 0, b, OUT_PROTOCOL, 5, 0, false});
        } else {
            model.on_steer(SteerRecord{12, 0, c, OUT_PROTOCOL, 5, 0, false});
            if (variant == 0) model.on_lost_event(0, b);
        }
        bool clean = model.finish();
        Driver probe(model);
        if (variant == 0) {
            CHECK(probe.has_error("new line used edge 5"));
            CHECK(!probe.has_error("never reached steering"));
            CHECK_EQ(model.stats().events_lost, 1ull);
        }
        if (variant == 1) CHECK(probe.has_error("never reached steering and was not lost"));
        if (variant == 2) CHECK(probe.has_error("taken after a later event"));
        CHECK(!clean);
    }

    TrackerModel model;
    model.on_steer(SteerRecord{10, 1, a, OUT_DISPATCHED, 0, 0, false});
    model.flush();
    CHECK(Driver(model).has_error("never sent or was declared lost"));
}

TEST(commit_checks)
{
    TrackerModel model;
    Driver d(model);
    BankOp op;
    d.steer(1, EV_SEND, 12, 5, 0x13, &op);
    model.flush();
    CommitRecord rec;
    rec.edge = d.edge + 2;
    rec.bank = 1;
    rec.op = op;
    rec.op.handle = 9;
    rec.decision = DEC_RESENT;
    rec.old_data = 0x44;
    rec.new_data = 0;
    model.on_commit(rec);
    rec.edge += 2;
    model.on_commit(rec);
    model.flush();
    CHECK(d.has_error("stamped ring 1 handle 9, expected ring 1 handle 0"));
    CHECK(d.has_error("decision DEC_RESENT, model DEC_NEW"));
    CHECK(d.has_error("old slot 0000044"));
    CHECK(d.has_error("new slot 0000000"));
    CHECK(d.has_error("that steering never dispatched"));

    // bank order per link, and a dispatch left uncommitted
    TrackerModel second;
    Driver e(second);
    BankOp first, later;
    e.steer(0, EV_SEND, 13, 0, 0, &first);
    e.steer(0, EV_SEND, 13, 4, 0, &later);
    e.commit(later);
    CHECK(!second.finish());
    CHECK(e.has_error("committed link 0 PSN 4 ahead of PSN 0"));
    CHECK(e.has_error("PSN 0 dispatched to bank 0"));

    // an uncorrectable word is a free slot of epoch 0
    TrackerModel third;
    Driver f(third);
    f.send(0, 14, 0);
    f.ack(0, 14, 0);
    BankOp again;
    f.steer(0, EV_SEND, 14, 0, 0, &again);
    third.flush();
    CommitRecord ecc;
    ecc.edge = f.edge + 2;
    ecc.bank = 0;
    ecc.op = again;
    ecc.decision = DEC_NEW;
    ecc.old_data = 0x1234567;
    ecc.new_data = pack_slot(Slot{ST_OUTSTANDING, 0, again.handle, 0, 0, 0});
    ecc.ecc = ECC_UNCORRECTABLE;
    third.on_commit(ecc);
    third.flush();
    CHECK(third.ok());
    CHECK_EQ(third.stats().ecc_uncorrectable, 1ull);
    third.print_errors(stderr);
}
