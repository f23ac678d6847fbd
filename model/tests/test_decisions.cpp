#include "check.h"
#include "driver.h"

namespace {

BankOp op_for(unsigned code, uint32_t psn)
{
    BankOp op;
    op.code = code;
    op.psn = psn;
    op.path = 0x2A;
    op.link = 2;
    op.conn = 9;
    op.handle = 4321;
    op.ring = 3;
    op.line = 4;
    return op;
}

// Event PSN 0x1805 is epoch 3; slot epochs 3, 0, 1, 2 read as same, newer, rel 2, older.
constexpr uint32_t kPsn = 0x1805;

const Slot kOutstanding{ST_OUTSTANDING, 0x11, 77, 2, 3, 1};
const Slot kRewound{ST_REWOUND, 0x12, 78, 6, 3, 2};
const Slot kAcked{ST_ACKED, 0x13, 79, 1, 3, 0};

}  // namespace

// SEND AND RESEND

TEST(decide_send_into_free_or_older)
{
    for (unsigned code : {unsigned(OPC_SEND), unsigned(OPC_RESEND)}) {
        const Slot olders[] = {Slot(), Slot{ST_ACKED, 1, 2, 3, 2, 1}, Slot{ST_OUTSTANDING, 1, 2, 3, 1, 1},
                               Slot{ST_FREE, 0, 0, 0, 0, 0}};
        for (const Slot& old_slot : olders) {
            SlotResult r = decide(old_slot, op_for(code, kPsn));
            CHECK_EQ(r.decision, unsigned(DEC_NEW));
            CHECK(r.write);
            CHECK(!r.release);
            CHECK(!r.ack);
            CHECK_EQ(pack_slot(r.next), (1u) | (0x2Au << 2) | (4321u << 8) | (0u << 22) | (3u << 25) | (3u << 27));
        }
        CHECK(decide(Slot{ST_OUTSTANDING, 1, 2, 3, 1, 1}, op_for(code, kPsn)).anomaly);
        CHECK(!decide(Slot{ST_ACKED, 1, 2, 3, 2, 1}, op_for(code, kPsn)).anomaly);
    }
}

TEST(decide_send_into_same_live)
{
    for (unsigned code : {unsigned(OPC_SEND), unsigned(OPC_RESEND)}) {
        SlotResult r = decide(kOutstanding, op_for(code, kPsn));
        CHECK_EQ(r.decision, unsigned(DEC_RESENT));
        CHECK(r.write && r.release);
        CHECK_EQ(r.release_ring, 1u);
        CHECK_EQ(r.release_handle, 77u);
        CHECK_EQ(pack_slot(r.next), 1u | (0x2Au << 2) | (4321u << 8) | (3u << 22) | (3u << 25) | (3u << 27));

        r = decide(kRewound, op_for(code, kPsn));
        CHECK_EQ(r.decision, unsigned(DEC_RESENT));
        CHECK_EQ(r.release_ring, 2u);
        CHECK_EQ(r.release_handle, 78u);
        CHECK_EQ(r.next.retries, 7u);
        CHECK_EQ(r.next.state, unsigned(ST_OUTSTANDING));

        Slot saturated = kRewound;
        saturated.retries = 7;
        CHECK_EQ(decide(saturated, op_for(code, kPsn)).next.retries, 7u);
    }
}

TEST(decide_send_into_acked_or_newer)
{
    for (unsigned code : {unsigned(OPC_SEND), unsigned(OPC_RESEND)}) {
        // the send hands its own handle back
        SlotResult r = decide(kAcked, op_for(code, kPsn));
        CHECK_EQ(r.decision, unsigned(DEC_LATE_SEND));
        CHECK(!r.write && r.release);
        CHECK_EQ(r.release_ring, 3u);
        CHECK_EQ(r.release_handle, 4321u);

        // epoch wrap: slot epoch 0 is one ahead of event epoch 3
        for (unsigned state : {unsigned(ST_OUTSTANDING), unsigned(ST_REWOUND), unsigned(ST_ACKED)}) {
            r = decide(Slot{state, 5, 6, 0, 0, 0}, op_for(code, kPsn));
            CHECK_EQ(r.decision, unsigned(DEC_STALE_SEND));
            CHECK(!r.write && r.release);
            CHECK_EQ(r.release_handle, 4321u);
        }

        BankOp no_handle = op_for(code, kPsn);
        no_handle.handle = kNoHandle;
        CHECK(!decide(kAcked, no_handle).release);
    }
}

// ACK

TEST(decide_ack_into_free_or_older)
{
    const Slot olders[] = {Slot(), Slot{ST_OUTSTANDING, 1, 2, 3, 2, 1}, Slot{ST_ACKED, 1, 2, 3, 1, 1}};
    for (const Slot& old_slot : olders) {
        SlotResult r = decide(old_slot, op_for(OPC_ACK, kPsn));
        CHECK_EQ(r.decision, unsigned(DEC_EARLY_ACK));
        CHECK(r.write && r.ack && !r.release);
        CHECK_EQ(pack_slot(r.next), 3u | (0x2Au << 2) | (3u << 25));
    }
    // an early ACK of epoch 0 after a wrap from epoch 3
    SlotResult r = decide(Slot{ST_ACKED, 1, 2, 3, 3, 1}, op_for(OPC_ACK, 0x2000));
    CHECK_EQ(r.decision, unsigned(DEC_EARLY_ACK));
    CHECK_EQ(r.next.epoch, 0u);
}

TEST(decide_ack_into_same_live)
{
    SlotResult r = decide(kOutstanding, op_for(OPC_ACK, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_ACKED));
    CHECK(r.write && r.ack && r.release);
    CHECK_EQ(r.release_ring, 1u);
    CHECK_EQ(r.release_handle, 77u);
    Slot expected = kOutstanding;
    expected.state = ST_ACKED;
    CHECK_EQ(pack_slot(r.next), pack_slot(expected));

    r = decide(kRewound, op_for(OPC_ACK, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_ACKED));
    CHECK_EQ(r.release_handle, 78u);
    CHECK_EQ(r.next.retries, 6u);
    CHECK_EQ(r.next.path, 0x12u);
}

TEST(decide_ack_duplicate)
{
    SlotResult r = decide(kAcked, op_for(OPC_ACK, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_DUP_ACK));
    CHECK(!r.write && !r.ack && !r.release);
    for (unsigned state : {unsigned(ST_OUTSTANDING), unsigned(ST_REWOUND), unsigned(ST_ACKED)}) {
        r = decide(Slot{state, 5, 6, 0, 0, 0}, op_for(OPC_ACK, kPsn));
        CHECK_EQ(r.decision, unsigned(DEC_DUP_ACK));
        CHECK(!r.write && !r.release);
    }
}

// BITMAP POLARITY

TEST(bitmap_polarity_rule)
{
    CHECK_EQ(slot_bitmap_bit(Slot()), 0u);
    CHECK_EQ(slot_bitmap_bit(Slot{ST_ACKED, 0, 0, 0, 0, 0}), 1u);
    CHECK_EQ(slot_bitmap_bit(Slot{ST_OUTSTANDING, 0, 0, 0, 1, 0}), 1u);
    CHECK_EQ(slot_bitmap_bit(Slot{ST_ACKED, 0, 0, 0, 1, 0}), 0u);
    CHECK_EQ(slot_bitmap_bit(Slot{ST_REWOUND, 0, 0, 0, 2, 0}), 0u);
    CHECK_EQ(slot_bitmap_bit(Slot{ST_ACKED, 0, 0, 0, 3, 0}), 0u);

    TrackerModel model;
    Driver d(model);
    CHECK_EQ(model.first_unacked(40), 0u);
    for (uint32_t psn = 0; psn < 5; psn++) d.send(psn & 3, 40, psn);
    for (uint32_t psn = 0; psn < 5; psn++) d.ack((psn + 1) & 3, 40, psn);
    model.flush();
    CHECK_EQ(model.first_unacked(40), 5u);

    // A whole window acked and passed: the epoch 0 acked slots read as unacked for epoch 1.
    for (uint32_t psn = 5; psn < kWindow; psn++) d.ack(psn & 3, 40, psn);
    model.flush();
    CHECK_EQ(model.first_unacked(40), kWindow);
    d.sweep(40, kWindow);
    model.flush();
    CHECK_EQ(model.first_unacked(40), kWindow);
    d.ack(0, 40, kWindow + 1);
    model.flush();
    CHECK_EQ(model.first_unacked(40), kWindow);
    d.send(1, 40, kWindow);
    d.ack(0, 40, kWindow);
    model.flush();
    CHECK_EQ(model.first_unacked(40), kWindow + 2);
    d.sweep(40, kWindow + 2);
    CHECK(model.finish());
    model.print_errors(stderr);
}

TEST(epoch_wrap_through_four_windows)
{
    TrackerModel model;
    Driver d(model);
    uint32_t psn = 0;
    for (unsigned window = 0; window < 5; window++) {
        for (unsigned i = 0; i < kWindow; i++, psn++) {
            CHECK_EQ(d.send(psn & 3, 7, psn), unsigned(DEC_NEW));
            CHECK_EQ(d.ack((psn + 2) & 3, 7, psn), unsigned(DEC_ACKED));
            if ((psn & 511) == 511) d.sweep(7, psn + 1);
        }
        CHECK_EQ(model.slot(7, psn - 1).epoch, psn_epoch(psn - 1));
    }
    CHECK_EQ(d.ack(0, 7, psn - 1 - 4 * kWindow), 100u + OUT_BEHIND);
    CHECK_EQ(d.ack(0, 7, psn + kWindow), 100u + OUT_PROTOCOL);
    CHECK(model.finish());
    model.print_errors(stderr);
}

TEST(handle_release_only_on_removal)
{
    TrackerModel model;
    Driver d(model);
    d.send(2, 3, 8);
    model.flush();
    CHECK(model.handle_live(2, 0));
    d.event(1, EV_RESEND, 3, 8, 0x15);
    model.flush();
    CHECK(!model.handle_live(2, 0));
    CHECK(model.handle_live(1, 0));
    CHECK_EQ(model.slot(3, 8).retries, 1u);
    d.ack(0, 3, 8);
    model.flush();
    CHECK(!model.handle_live(1, 0));
    CHECK_EQ(d.ack(3, 3, 8), unsigned(DEC_DUP_ACK));
    CHECK_EQ(d.send(3, 3, 8), unsigned(DEC_LATE_SEND));
    model.flush();
    CHECK(!model.handle_live(3, 0));

    // early ACK takes no handle and its late send releases none
    CHECK_EQ(d.ack(0, 3, 9), unsigned(DEC_EARLY_ACK));
    CHECK_EQ(d.send(1, 3, 9), unsigned(DEC_LATE_SEND));
    model.flush();
    CHECK(!model.handle_live(1, 1));
    CHECK_EQ(model.ring_status(1).live, 0u);
    d.sweep(3, 0);
    CHECK(model.finish());
    model.print_errors(stderr);
}

// REWIND, CHECK, FILL, EVICT, CLEAR

namespace {

BankOp rewind_op(unsigned old_ring, unsigned old_handle, bool whole, unsigned path)
{
    BankOp op = op_for(OPC_REWIND, kPsn);
    op.old_ring = old_ring;
    op.old_handle = old_handle;
    op.ring = 2;
    op.handle = 900;
    op.whole = whole;
    op.path = path;
    return op;
}

}  // namespace

TEST(decide_rewind)
{
    for (const Slot& held : {kOutstanding, kRewound}) {
        SlotResult r = decide(held, rewind_op(held.ring, held.handle, false, 0));
        CHECK_EQ(r.decision, unsigned(DEC_REWOUND));
        CHECK(r.write && r.request && r.release && !r.ack);
        CHECK_EQ(r.release_ring, held.ring);
        CHECK_EQ(r.release_handle, held.handle);
        Slot expected = held;
        expected.state = ST_REWOUND;
        expected.ring = 2;
        expected.handle = 900;
        CHECK_EQ(pack_slot(r.next), pack_slot(expected));

        // whole-path rewinds act only where the path matches
        CHECK_EQ(decide(held, rewind_op(held.ring, held.handle, true, held.path)).decision, unsigned(DEC_REWOUND));
        CHECK_EQ(decide(held, rewind_op(held.ring, held.handle, false, held.path ^ 1)).decision,
                 unsigned(DEC_REWOUND));
        r = decide(held, rewind_op(held.ring, held.handle, true, held.path ^ 1));
        CHECK_EQ(r.decision, unsigned(DEC_REWIND_SKIP));
    }

    // skips hand the new handle back: another handle, ring, epoch, state, or an unreadable word
    const std::pair<Slot, BankOp> skips[] = {
        {kOutstanding, rewind_op(kOutstanding.ring, kOutstanding.handle + 1, false, 0)},
        {kOutstanding, rewind_op(kOutstanding.ring ^ 1, kOutstanding.handle, false, 0)},
        {Slot{ST_OUTSTANDING, 0x11, 77, 2, 2, 1}, rewind_op(1, 77, false, 0)},
        {Slot{ST_ACKED, 0x11, 77, 2, 3, 1}, rewind_op(1, 77, false, 0)},
        {Slot(), rewind_op(0, 0, false, 0)},
    };
    for (const auto& skip : skips) {
        SlotResult r = decide(skip.first, skip.second);
        CHECK_EQ(r.decision, unsigned(DEC_REWIND_SKIP));
        CHECK(!r.write && !r.request && r.release);
        CHECK_EQ(r.release_ring, 2u);
        CHECK_EQ(r.release_handle, 900u);
    }
    CHECK_EQ(decide(kOutstanding, rewind_op(1, 77, false, 0), true).decision, unsigned(DEC_REWIND_SKIP));
}

TEST(decide_check)
{
    BankOp op = op_for(OPC_CHECK, kPsn);
    op.ring = 1;
    op.handle = 55;
    const Slot backstops[] = {Slot(), Slot{ST_ACKED, 3, 0, 0, 2, 0}, Slot{ST_OUTSTANDING, 3, 9, 1, 1, 2},
                              Slot{ST_REWOUND, 0, kNoHandle, 0, 3, 0}, Slot{ST_OUTSTANDING, 4, kNoHandle, 2, 3, 1}};
    for (const Slot& old_slot : backstops) {
        SlotResult r = decide(old_slot, op);
        CHECK_EQ(r.decision, unsigned(DEC_BACKSTOP));
        CHECK(r.write && r.request && !r.release);
        CHECK_EQ(pack_slot(r.next), pack_slot(Slot{ST_REWOUND, 0, 55, 0, 3, 1}));
    }
    const Slot live[] = {kOutstanding, kRewound, kAcked, Slot{ST_FREE, 0, 0, 0, 3, 0}, Slot{ST_ACKED, 1, 2, 0, 0, 0}};
    for (const Slot& old_slot : live) {
        SlotResult r = decide(old_slot, op);
        CHECK_EQ(r.decision, old_slot.state == ST_FREE ? unsigned(DEC_BACKSTOP) : unsigned(DEC_CHECK_LIVE));
        if (old_slot.state == ST_FREE) continue;
        CHECK(!r.write && !r.request && r.release);
        CHECK_EQ(r.release_ring, 1u);
        CHECK_EQ(r.release_handle, 55u);
    }
}

TEST(decide_fill_evict_clear)
{
    Slot word{ST_OUTSTANDING, 0x21, 12000, 3, 1, 2};
    BankOp fill = op_for(OPC_FILL, 0x0ABC);
    fill.set_fill_data(pack_slot(word));
    CHECK_EQ(fill.fill_data(), pack_slot(word));
    uint64_t low;
    uint32_t high;
    encode_op(fill, &low, &high);
    CHECK_EQ(((low >> 50) | (uint64_t(high & 0x7FFF) << 14)) & kSlotDataMask, uint64_t(pack_slot(word)));

    SlotResult r = decide(kAcked, fill);
    CHECK_EQ(r.decision, unsigned(DEC_FILLED));
    CHECK(r.write && r.returned && !r.release && !r.request && !r.ack);
    CHECK_EQ(pack_slot(r.next), pack_slot(word));
    CHECK_EQ(decide(kAcked, fill, true).decision, unsigned(DEC_FILLED));
    CHECK_EQ(pack_slot(decide(kAcked, fill, true).next), pack_slot(word));

    // an uncorrectable SRAM word is rebuilt unacknowledged in the window PSN's epoch (R3-6)
    fill.whole = true;
    r = decide(kAcked, fill);
    CHECK_EQ(pack_slot(r.next), pack_slot(Slot{ST_REWOUND, 0, kNoHandle, 0, 1, 0}));
    CHECK_EQ(slot_bitmap_bit(r.next), 1u);
    CHECK_EQ(slot_bitmap_bit(r.next) ^ ((0x0ABCu >> 11) & 1), 0u);

    r = decide(kRewound, op_for(OPC_EVICT, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_EVICTED));
    CHECK(r.write && r.returned && !r.release);
    CHECK_EQ(pack_slot(r.next), 0u);
    r = decide(kRewound, op_for(OPC_CLEAR, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_CLEARED));
    CHECK(r.write && !r.returned && !r.release);
    CHECK_EQ(pack_slot(r.next), 0u);

    // another bank's PSN or a line above 23
    BankOp other = op_for(OPC_SEND, kPsn);
    CHECK_EQ(decide_in_bank(psn_bank(kPsn) ^ 1, kOutstanding, other).decision, unsigned(DEC_IGNORED));
    other.line = 24;
    CHECK_EQ(decide_in_bank(psn_bank(kPsn), kOutstanding, other).decision, unsigned(DEC_IGNORED));
    CHECK(!decide_in_bank(psn_bank(kPsn), kOutstanding, other).write);
}

TEST(decide_no_handle_never_released)
{
    Slot rebuilt = rebuilt_slot(kPsn);
    SlotResult r = decide(rebuilt, op_for(OPC_ACK, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_ACKED));
    CHECK(!r.release);
    r = decide(rebuilt, op_for(OPC_RESEND, kPsn));
    CHECK_EQ(r.decision, unsigned(DEC_RESENT));
    CHECK(!r.release);
    CHECK_EQ(r.next.handle, 4321u);
}
