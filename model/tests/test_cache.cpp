#include "check.h"
#include "contract.h"

namespace {

ModelConfig cache_config()
{
    ModelConfig config = contract_config();
    config.handle_timeout = 200;
    config.path_silence = 200;
    config.trail_timeout = 200;
    config.edge_refresh = 250;
    return config;
}

// Lines 0..23 hold connections 0..23 at edge 1.
void fill_lines(Contract& d)
{
    for (unsigned conn = 0; conn < kLines; conn++) {
        d.csend(conn & 3, conn, 0);
        d.cack(conn & 3, conn, 0);
        d.sweep(conn, 1);
    }
}

// Connection 500 is uncached: a send of PSN 0, a timeout rewind of it parked behind, then its ACK.
void uncached_traffic(TrackerModel& model, Contract& d)
{
    CHECK_EQ(d.csend(1, 500, 0), 100u + OUT_PARKED);
    CHECK_EQ(d.csend(1, 500, 1), 100u + OUT_PARKED);
    model.flush();
    CHECK_EQ(model.parked_count(), 2u);
}

}  // namespace

// MISS BUFFER DRAIN (R3-2, DR-13)

TEST(parked_entries_drained_in_order_into_sram)
{
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        uncached_traffic(model, d);
        CHECK_EQ(d.drain(), unsigned(DEC_NEW));
        d.tick(201);
        // the rewind queues behind the connection's parked ACK and is applied in the SRAM
        CHECK_EQ(d.cack(2, 500, 1), 100u + OUT_PARKED);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 1, 6, 1, 1, 0), 100u + OUT_PARKED);
        CHECK_EQ(d.drain(), unsigned(DEC_NEW));
        CHECK_EQ(d.drain(), unsigned(DEC_ACKED));
        CHECK_EQ(d.drain(), unsigned(DEC_REWOUND));
        model.flush();
        CHECK_EQ(model.slot(500, 0).state, unsigned(ST_REWOUND));
        CHECK_EQ(model.stats().drained[DRAIN_SRAM], 4ull);
        CHECK_EQ(model.highest_sent(500), 1u);
        d.requests_out();
        CHECK_EQ(d.csend(2, 500, 0), 100u + OUT_PARKED);
        CHECK_EQ(d.drain(), unsigned(DEC_RESENT));
        CHECK_EQ(d.cack(2, 500, 0), 100u + OUT_PARKED);
        CHECK_EQ(d.drain(), unsigned(DEC_ACKED));
        CHECK_EQ(model.fill_demands(), 1u);
        CHECK(model.ok());
        model.print_errors(stderr);
    }
    {
        // out of order, into a bank for an uncached connection, an event past the parked ones
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        uncached_traffic(model, d);
        BankOp second = d.parked[1];
        d.edge += 2;
        model.on_drain(DrainRecord{d.edge, second, DRAIN_SRAM});
        model.flush();
        CHECK(d.has_error("the head is conn 500 op 0 PSN 0"));
        d.edge += 2;
        model.on_drain(DrainRecord{d.edge, d.parked[0], DRAIN_REPLAY});
        model.flush();
        CHECK(d.has_error("action 0, expected 1"));
    }
    {
        // a rewind parked for a cached connection, then an event dispatched past it
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        d.csend(1, 1, 1);
        d.tick(5);
        CandidateRecord cand{d.edge + 2, 1, 1, 1, 1, 0x11, false, RW_TIMEOUT};
        model.on_candidate(cand);
        d.edge += 4;
        BankOp op;
        op.code = OPC_REWIND;
        op.psn = 1;
        op.path = 0x11;
        op.link = 1;
        op.conn = 1;
        op.old_ring = 1;
        op.old_handle = 1;
        op.ring = 1;
        op.handle = d.take(1, 1, 1, 0x11, kLinks, true);
        model.on_rewind_lane(RewindLaneRecord{d.edge, op, LANE_PARKED});
        model.flush();
        CHECK(d.has_error("to target 1, expected 0 (cached, 0 parked)"));
        d.cack(1, 1, 1);
        CHECK(d.has_error("has parked entries"));
    }
    {
        // a parked send behind the context edge is dropped by the drain and hands its handle back
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        d.csend(1, 500, 0);
        d.drain();
        d.cack(1, 500, 0);
        d.drain();
        model.flush();
        CHECK_EQ(model.connection_edge(500), 0u);
        d.csend(3, 500, 0x5000);
        CHECK_EQ(d.drain(), 200u + DRAIN_PROTOCOL);
        model.flush();
        CHECK_EQ(model.ring_status(3).live, 0u);
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

// EVICT AND FILL (DR-8, DR-12, DR-16, R2-5, PARK_AGE)

namespace {

// Connection 500's ACK of its edge is applied in the SRAM and raises a fill demand.
void demand_500(TrackerModel& model, Contract& d)
{
    d.csend(1, 500, 0);
    d.csend(1, 500, 1);
    d.cack(1, 500, 0);
    d.drain();
    d.drain();
    d.drain();
    model.flush();
    CHECK_EQ(model.fill_demands(), 1u);
}

// Lines 1..23 stay busy with early ACKs; line 0 (connection 0) idles.
void busy_ticks(Contract& d, unsigned count)
{
    static uint32_t psn = 100;
    for (unsigned t = 0; t < count; t++) {
        psn = psn < 2000 ? psn + 1 : 100;
        for (unsigned conn = 1; conn < kLines; conn++) d.cack(conn & 3, conn, psn);
        d.tick(1);
    }
}

}  // namespace

TEST(evict_and_fill_per_slot)
{
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        d.edge += 2;
        model.set_parked_xoff(d.edge, true);
        CHECK(d.has_error("none more than 4 ticks old"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 5);
        d.edge += 2;
        model.set_parked_xoff(d.edge, true);
        CHECK(model.ok());
        d.edge += 2;
        model.set_parked_xoff(d.edge, false);
        CHECK(d.has_error("released before an eviction started"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 2);
        d.edge += 2;
        model.on_map(MapRecord{d.edge, false, 0, 0, 0});
        model.flush();
        CHECK(d.has_error("evicted after 2 ticks idle"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 4);
        d.edge += 2;
        model.on_map(MapRecord{d.edge, false, 5, 5, 0});
        model.flush();
        CHECK(d.has_error("line 5 evicted after 1 ticks idle"));
        CHECK(d.has_error("but line 0 was used less recently"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        busy_ticks(d, 4);
        d.edge += 2;
        model.on_map(MapRecord{d.edge, false, 0, 0, 0});
        model.flush();
        CHECK(d.has_error("evicted with no fill demand"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 5);
        d.edge += 2;
        model.set_parked_xoff(d.edge, true);
        d.evict_fill(0, 500);
        d.edge += 2;
        model.set_parked_xoff(d.edge, false);
        model.flush();
        CHECK_EQ(model.line_of(500), 0);
        CHECK_EQ(model.line_of(0), -1);
        CHECK_EQ(model.stats().fills, 1ull);
        CHECK_EQ(model.fill_demands(), 0u);
        CHECK(model.ok());
        model.print_errors(stderr);

        // the filled line sweeps from the context's edge; the evicted context keeps its edge
        d.sweep(500, 1);
        CHECK_EQ(model.connection_edge(0), 1u);
        CHECK_EQ(d.csend(0, 0, 0), 100u + OUT_PARKED);
        CHECK_EQ(d.drain(), 200u + DRAIN_BEHIND);
        CHECK_EQ(d.csend(0, 0, 1), 100u + OUT_PARKED);
        CHECK_EQ(d.drain(), unsigned(DEC_NEW));
        CHECK_EQ(d.cack(1, 500, 1), unsigned(DEC_ACKED));
        d.sweep(500, 2);
        CHECK(model.ok());
        model.print_errors(stderr);
    }
    {
        // a fill that skips a slot, a fill of another connection
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 4);
        d.edge += 2;
        model.on_map(MapRecord{d.edge, false, 0, 0, 0});
        BankOp op;
        op.code = OPC_FILL;
        op.line = 0;
        op.conn = 501;
        op.psn = 0;
        CommitRecord rec;
        rec.edge = d.edge + 2;
        rec.op = op;
        rec.decision = DEC_FILLED;
        rec.old_data = pack_slot(model.slot(0, 0));
        model.on_commit(rec);
        d.edge += 4;
        model.on_map(MapRecord{d.edge, true, 0, 501, 0});
        model.flush();
        CHECK(d.has_error("ahead of conn 500, the oldest demand"));
        CHECK(d.has_error("inserted with 1 of 2048 slots filled"));
    }
}

// SRAM CONTENTS (R3-3, R3-6)

TEST(fill_carries_the_sram_words)
{
    for (int variant = 0; variant < 2; variant++) {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        for (uint32_t psn = 2; psn < 40; psn++) {
            d.csend(psn & 3, 500, psn);
            d.drain();
        }
        busy_ticks(d, 4);
        if (variant == 1) {
            // an SRAM reset that zeroed the tables: the fill reads free slots
            unsigned old_conn = 0;
            d.edge += 2;
            model.on_map(MapRecord{d.edge, false, 0, old_conn, 0});
            BankOp op;
            op.code = OPC_FILL;
            op.line = 0;
            op.conn = 500;
            op.psn = 5;
            op.set_fill_data(0);
            CommitRecord rec;
            rec.edge = d.edge + 2;
            rec.bank = 1;
            rec.op = op;
            rec.decision = DEC_FILLED;
            rec.old_data = pack_slot(model.slot(old_conn, 5));
            model.on_commit(rec);
            model.flush();
            CHECK(d.has_error("fill of slot 5 carries 0000000, the SRAM word is"));
            continue;
        }
        d.evict_fill(0, 500);
        model.flush();
        CHECK_EQ(model.slot(500, 5).state, unsigned(ST_OUTSTANDING));
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

TEST(uncorrectable_fill_rebuilt_unacknowledged)
{
    TrackerModel model(cache_config());
    Contract d(model);
    fill_lines(d);
    demand_500(model, d);
    d.csend(2, 500, 0x802);
    CHECK_EQ(d.drain(), 200u + DRAIN_PROTOCOL);
    d.csend(2, 500, 2);
    d.drain();
    busy_ticks(d, 4);
    d.evict_fill(0, 500, {2});
    model.flush();
    Slot rebuilt = model.slot(500, 2);
    CHECK_EQ(rebuilt.state, unsigned(ST_REWOUND));
    CHECK_EQ(rebuilt.handle, kNoHandle);
    CHECK_EQ(model.stats().rebuilt, 1ull);
    CHECK_EQ(model.first_unacked(500), 1u);
    d.cack(1, 500, 1);
    CHECK_EQ(model.first_unacked(500), 2u);
    d.sweep(500, 2);

    // the trailing slot holds no live handle, so the backstop requests it
    d.backstop(500, 2, 0, 0);
    CHECK(d.has_error("after 0 ticks with the edge unchanged"));
}

TEST(uncorrectable_fill_backstop)
{
    ModelConfig config = cache_config();
    config.trail_timeout = 6;
    TrackerModel model(config);
    Contract d(model);
    fill_lines(d);
    demand_500(model, d);
    d.csend(2, 500, 2);
    d.drain();
    d.cack(1, 500, 1);
    d.drain();
    busy_ticks(d, 4);
    d.evict_fill(0, 500, {2});
    d.sweep(500, 2);
    busy_ticks(d, 7);
    CHECK_EQ(d.backstop(500, 2, 0, 0), unsigned(DEC_BACKSTOP));
    d.requests_out();
    CHECK_EQ(d.csend(1, 500, 2), unsigned(DEC_RESENT));
    CHECK_EQ(model.slot(500, 2).retries, 1u);
    CHECK(model.ok());
    model.print_errors(stderr);
}

// The walker skips the oldest demand from its line's removal, and both connections up to the
// insertion, so an overdue backstop is due one pass after the move.
TEST(backstop_held_over_a_move)
{
    for (unsigned after : {3u, 4u}) {
        ModelConfig config = cache_config();
        config.trail_timeout = 6;
        TrackerModel model(config);
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 4);
        d.evict_fill(0, 500, {}, 8);
        CHECK(model.ok());
        d.tick(after);
        if (after == 4) {
            CHECK(d.has_error("trailing PSN 0 without a live handle and no backstop for 16 ticks"));
            continue;
        }
        CHECK_EQ(d.backstop(500, 0, 0, 0), unsigned(DEC_CHECK_LIVE));
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

// REQUESTS DISCARDED IN XOFF OR TRAINING (R3-4)

TEST(request_discarded_at_transmit_side)
{
    for (int variant = 0; variant < 3; variant++) {
        TrackerModel model(contract_config());
        Contract d(model);
        d.csend(1, 60, 0);
        d.tick(6);
        d.rewind(RW_TIMEOUT, 1, 0, 1, 1, 0);
        Contract::Request r = d.made.front();
        d.made.clear();
        uint64_t payload = encode_payload(PL_REQUEST, 60, 0);
        RouteRecord route;
        route.edge = d.edge + 2;
        route.preferred = 1;
        route.chosen = 1;
        route.payload = payload;
        route.ring = r.ring;
        route.handle = r.handle;
        model.on_route(route);
        model.on_check(CheckRecord{d.edge + 4, payload, r.ring, r.handle, 1, true});
        d.edge += 6;
        d.cack(2, 60, 0);
        model.flush();
        if (variant == 0) model.on_discard(DiscardRecord{d.time, 1, payload});
        if (variant == 2) model.on_discard(DiscardRecord{d.time, 2, payload});
        d.sweep(60, 1);
        bool clean = model.finish();
        CHECK_EQ(clean, variant == 0);
        if (variant == 0) CHECK_EQ(model.stats().tx_discards, 1ull);
        if (variant == 1) CHECK(d.has_error("request PSN 0 on link 1 never reached the pins"));
        if (variant == 2) CHECK(d.has_error("no such request queued"));
        if (variant == 0) model.print_errors(stderr);
    }
}

// REWINDS OF UNCACHED CONNECTIONS GO STRAIGHT TO THE SRAM (A8)

TEST(uncached_rewind_applied_ahead_of_the_drain)
{
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        d.csend(1, 500, 0);
        d.drain();
        d.csend(1, 700, 0);
        d.tick(201);
        // connection 500 has nothing parked: its rewind is applied at once, past connection 700's send
        CHECK_EQ(d.rewind(RW_TIMEOUT, 1, 6, 1, 1, 0), unsigned(DEC_REWOUND));
        CHECK_EQ(model.stats().rewinds_direct, 1ull);
        CHECK_EQ(model.parked_count(), 1u);
        d.requests_out();
        CHECK_EQ(model.credits_in_flight(1), 0u);
        d.drain();
        CHECK(model.ok());
        model.print_errors(stderr);
    }
    {
        // the drain must take a direct rewind of an uncached connection to the SRAM
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        d.csend(1, 500, 0);
        d.drain();
        d.tick(201);
        d.direct_action = DRAIN_REPLAY;
        d.rewind(RW_TIMEOUT, 1, 6, 1, 1, 0, false);
        model.flush();
        CHECK(d.has_error("direct rewind of PSN 0 (uncached): action 0, expected 1"));
    }
    {
        // a parked rewind gives its credit back when it parks
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        d.csend(1, 500, 0);
        d.csend(1, 500, 1);
        d.tick(201);
        CHECK_EQ(d.rewind(RW_TIMEOUT, 1, 6, 1, 1, 0), 100u + OUT_PARKED);
        model.flush();
        CHECK_EQ(model.credits_in_flight(1), 0u);
        CHECK(model.ok());
        BankOp op = d.parked.back();
        op.handle = d.take(1, 500, 1, 0x11, kLinks, true);
        op.old_handle = 7;
        op.psn = 1;
        CandidateRecord cand{d.edge, 1, 7, 500, 1, 0x11, false, RW_TIMEOUT};
        model.on_candidate(cand);
        model.on_rewind_lane(RewindLaneRecord{d.edge, op, LANE_DIRECT});
        model.flush();
        CHECK(d.has_error("to target 2, expected 1 (uncached, 3 parked)"));
    }
}

// ORPHANED HANDLES (A4)
// The rebuilt slot no longer names the handle its send took. The timeout rewind of that handle
// skips, and the handle is released as an orphan because it is older than the timeout.
TEST(orphan_handle_released_after_rebuild)
{
    ModelConfig config = cache_config();
    config.handle_timeout = 8;
    TrackerModel model(config);
    Contract d(model);
    fill_lines(d);
    demand_500(model, d);
    d.csend(2, 500, 2);
    d.drain();
    d.cack(1, 500, 1);
    d.drain();
    busy_ticks(d, 4);
    d.evict_fill(0, 500, {2});
    d.sweep(500, 2);
    unsigned handle = 6;
    CHECK(model.handle_live(2, handle));
    busy_ticks(d, 5);
    CHECK_EQ(d.rewind(RW_TIMEOUT, 2, handle, 2, 2, 2), unsigned(DEC_REWIND_SKIP));
    CHECK(!model.handle_live(2, handle));
    CHECK_EQ(model.stats().orphans, 1ull);
    CHECK_EQ(model.credits_in_flight(2), 0u);
    CHECK(model.ok());
    model.print_errors(stderr);
}

// MOVING A LINE (A5, A7)

// Entries the connection leaving a line parks after the removal are replayed into the line and
// swept into its edge until the words move.
TEST(leaving_connection_replayed_into_its_line)
{
    for (bool to_sram : {false, true}) {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 4);
        d.remove_line(0);
        CHECK_EQ(d.csend(0, 0, 1), 100u + OUT_PARKED);
        CHECK_EQ(d.cack(1, 0, 1), 100u + OUT_PARKED);
        d.tick(2);
        if (to_sram) {
            d.edge += 2;
            model.on_drain(DrainRecord{d.edge, d.parked.front(), DRAIN_SRAM});
            model.flush();
            CHECK(d.has_error("action 1, expected 0"));
            continue;
        }
        for (uint32_t decision : {unsigned(DEC_NEW), unsigned(DEC_ACKED)}) {
            BankOp op = d.parked.front();
            d.parked.pop_front();
            d.edge += 2;
            model.on_drain(DrainRecord{d.edge, op, DRAIN_REPLAY});
            op.replay = true;
            op.line = 0;
            CHECK_EQ(d.commit_in(psn_bank(op.psn), op), decision);
        }
        d.sweep_line(0, 0, 2);
        d.evict_fill(0, 500, {}, 0, true);
        CHECK_EQ(model.connection_edge(0), 2u);
        CHECK(model.ok());
        model.print_errors(stderr);
    }
}

TEST(line_moved_only_after_sweep_and_sram_quiet)
{
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        busy_ticks(d, 3);
        d.edge += 2;
        model.on_map(MapRecord{d.edge, false, 0, 0, 0});
        model.flush();
        CHECK(d.has_error("line 0 evicted after 3 ticks idle"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        d.cack(0, 0, 1);
        busy_ticks(d, 4);
        d.evict_fill(0, 500);
        CHECK(d.has_error("line 0 moved before the scan swept it (edge 1, first unacked 2)"));
    }
    {
        TrackerModel model(cache_config());
        Contract d(model);
        fill_lines(d);
        demand_500(model, d);
        d.csend(1, 500, 2);
        d.drain(false);
        busy_ticks(d, 4);
        d.evict_fill(0, 500);
        CHECK(d.has_error("line 0 moved while PSN 2 is in the SRAM path"));
    }
}
