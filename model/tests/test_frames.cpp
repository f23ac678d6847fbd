#include "check.h"
#include "tracker_frames.h"

using namespace tracker;

// CRC-8

// Worked by hand from the serial rule: FF, then F9 F5 ED DD BD 7D FA F3 for eight zeros.
TEST(crc8_known_answers)
{
    CHECK_EQ(crc8_serial(0, 0, 0), 0xFF);
    CHECK_EQ(crc8_serial(0, 0, 1), 0xF9);
    CHECK_EQ(crc8_serial(1, 0, 1), 0xFE);
    CHECK_EQ(crc8_serial(3, 0, 2), 0xFC);
    CHECK_EQ(crc8_serial(0, 0, 2), 0xF5);
    CHECK_EQ(crc8_serial(0, 0, 8), 0xF3);

    // "123456789" fills exactly the 72 inbound bits; the register reversed is the
    // catalogued CRC-8/ROHC check value 0xD0.
    const char* text = "123456789";
    uint64_t low = 0;
    for (int i = 0; i < 8; i++) low |= uint64_t(uint8_t(text[i])) << (8 * i);
    uint64_t high = uint8_t(text[8]);
    CHECK_EQ(crc8_serial(low, high, 72), 0x0B);
    CHECK_EQ(crc8(low, high, 72), 0x0B);
    CHECK_EQ(crc8(0, 0, 8), 0xF3);
}

TEST(crc8_table_matches_serial)
{
    uint64_t x = 0x9E3779B97F4A7C15ull;
    for (int i = 0; i < 2000; i++) {
        x ^= x << 13;
        x ^= x >> 7;
        x ^= x << 17;
        unsigned bits = 1 + unsigned(x % 79);
        uint64_t high = (x >> 3) & 0xFFFF;
        if (crc8(x, high, bits) != crc8_serial(x, high, bits)) {
            CHECK_EQ(crc8(x, high, bits), crc8_serial(x, high, bits));
            break;
        }
    }
}

// FIELD LAYOUTS

TEST(event_fields)
{
    Event ev;
    ev.type = EV_ACK;
    ev.conn = 0x3FF;
    CHECK_EQ(encode_event(ev), 0xFFFull);
    ev = Event();
    ev.psn = 1;
    CHECK_EQ(encode_event(ev), 1ull << 12);
    ev.psn = kPsnMask;
    CHECK_EQ(encode_event(ev), 0xFFFFFFull << 12);
    ev = Event();
    ev.path = 0x3F;
    CHECK_EQ(encode_event(ev), 0x3Full << 36);
    CHECK_EQ(path_plane(0x25), 2u);

    ev.type = EV_RESEND;
    ev.conn = 613;
    ev.psn = 0xABCDEF;
    ev.path = 0x2B;
    Event back = decode_event(encode_event(ev));
    CHECK_EQ(back.type, ev.type);
    CHECK_EQ(back.conn, ev.conn);
    CHECK_EQ(back.psn, ev.psn);
    CHECK_EQ(back.path, ev.path);
    CHECK_EQ(back.reserved, 0u);
    CHECK(!back.lost);
    ev.lost = true;
    CHECK_EQ(encode_event(ev) >> 42, 1ull);
    CHECK(decode_event(encode_event(ev)).lost);
    CHECK(event_lost(encode_event(ev)));
}

TEST(payload_fields)
{
    CHECK_EQ(encode_payload(PL_UPDATE, 5, 7), 1ull | (5ull << 2) | (7ull << 12));
    CHECK_EQ(encode_payload(PL_REQUEST, 0x3FF, kPsnMask), 0xFFFFFFFFEull);
    Payload p = decode_payload(encode_payload(PL_NOTICE, 1000, 0x123456));
    CHECK_EQ(p.type, unsigned(PL_NOTICE));
    CHECK_EQ(p.conn, 1000u);
    CHECK_EQ(p.psn, 0x123456u);
}

TEST(slot_fields)
{
    CHECK_EQ(pack_slot(Slot{ST_ACKED, 0x3F, 0x3FFF, 7, 3, 3}), kSlotDataMask);
    CHECK_EQ(pack_slot(Slot{0, 0, 1, 0, 0, 0}), 1u << 8);
    CHECK_EQ(pack_slot(Slot{0, 0, 0, 1, 0, 0}), 1u << 22);
    CHECK_EQ(pack_slot(Slot{0, 0, 0, 0, 1, 0}), 1u << 25);
    CHECK_EQ(pack_slot(Slot{0, 0, 0, 0, 0, 1}), 1u << 27);
    CHECK_EQ(pack_slot(Slot{0, 1, 0, 0, 0, 0}), 1u << 2);
    Slot s{ST_REWOUND, 0x15, 12287, 5, 2, 1};
    CHECK(unpack_slot(pack_slot(s)) == s);
}

TEST(bank_op_fields)
{
    BankOp op;
    op.code = OPC_ACK;
    op.line = 23;
    op.psn = 0xFEDCBA;
    op.path = 0x31;
    op.link = 3;
    op.conn = 777;
    op.handle = 12287;
    op.ring = 2;
    op.old_handle = 0x2AAA;
    op.old_ring = 1;
    op.whole = true;
    op.replay = true;
    uint64_t low;
    uint32_t high;
    encode_op(op, &low, &high);
    CHECK_EQ(low & 7, 2ull);
    CHECK_EQ((low >> 3) & 0x1F, 23ull);
    CHECK_EQ((low >> 8) & 0xFFFFFF, 0xFEDCBAull);
    CHECK_EQ((low >> 32) & 0x3F, 0x31ull);
    CHECK_EQ((low >> 38) & 3, 3ull);
    CHECK_EQ((low >> 40) & 0x3FF, 777ull);
    CHECK_EQ(low >> 50, 12287ull);
    CHECK_EQ(high & 3, 2u);
    CHECK_EQ((high >> 2) & 0x3FFF, 0x2AAAu);
    CHECK_EQ((high >> 16) & 3, 1u);
    CHECK_EQ((high >> 18) & 1, 1u);
    CHECK_EQ(high >> 19, 1u);
    uint32_t words[3] = {uint32_t(low), uint32_t(low >> 32), high};
    CHECK(decode_op_words(words) == op);
    CHECK(decode_op(low, high) == op);

    // a 66-bit operation of the built banks decodes with the new fields zero
    BankOp narrow = decode_op(low, high & 3);
    CHECK_EQ(narrow.old_handle, 0u);
    CHECK(!narrow.whole && !narrow.replay);
    CHECK_EQ(kOpBits, 84u);
    CHECK_EQ(kNoHandle, 0x3FFFu);
}

TEST(addressing)
{
    CHECK_EQ(psn_bank(0x1237), 3u);
    CHECK_EQ(psn_epoch(0x1800), 3u);
    CHECK_EQ(slot_address(23, 0x7FF), (23u << 9) | 0x1FFu);
    CHECK_EQ(bitmap_address(5, 0x380), (5u << 4) | 7u);
    CHECK_EQ(bitmap_bit(0x7C), 31u);
}

// FRAMES

TEST(inbound_frame_round_trip)
{
    Event ev;
    ev.type = EV_SEND;
    ev.conn = 321;
    ev.psn = 0x00F00D;
    ev.path = 0x1E;
    uint64_t word = encode_event(ev);
    for (int flags = 0; flags < 4; flags++) {
        Frame80 frame = encode_in_frame(word, flags & 1, flags & 2);
        CHECK_EQ(frame.low & 0xF, 0xAull);
        CHECK_EQ(unsigned(frame.high >> 8), unsigned(crc8_serial(frame.low, frame.high & 0xFF, 72)));
        InFrame in = decode_in_frame(frame);
        CHECK(in.good);
        CHECK(!in.training);
        CHECK_EQ(in.event, word);
        CHECK_EQ(in.xoff, bool(flags & 1));
        CHECK_EQ(in.retrain, bool(flags & 2));

        Frame80 bad = encode_in_frame(word, flags & 1, flags & 2, true);
        InFrame out = decode_in_frame(bad);
        CHECK(out.sync_ok);
        CHECK(!out.crc_ok);
        CHECK(!out.good);
    }
    Frame80 frame = encode_in_frame(word, false, false);
    frame.set_bit(40, !frame.bit(40));
    CHECK(!decode_in_frame(frame).good);
}

TEST(inbound_lane_mapping)
{
    for (unsigned index = 0; index < 80; index++) {
        Frame80 frame;
        frame.set_bit(index, true);
        unsigned lane = index / 16, beat = (index % 16) / 4, bit = index % 4;
        for (unsigned b = 0; b < 4; b++)
            CHECK_EQ(in_frame_beat(frame, b), b == beat ? 1u << (4 * lane + bit) : 0u);
        CHECK_EQ(unsigned(in_frame_lane(frame, lane)), 1u << (index % 16));
        uint32_t beats[4];
        for (unsigned b = 0; b < 4; b++) beats[b] = in_frame_beat(frame, b);
        CHECK(in_frame_from_beats(beats) == frame);
    }
    Frame80 train = in_training_frame();
    InFrame in = decode_in_frame(train);
    CHECK(in.training);
    CHECK(!in.sync_ok);
    CHECK_EQ(train.low & 0xF, 0x5ull);
    for (unsigned lane = 0; lane < 5; lane++) CHECK_EQ(unsigned(in_frame_lane(train, lane)), 0x0F35u);
}

TEST(outbound_frame_round_trip)
{
    uint64_t payload = encode_payload(PL_UPDATE, 99, 0x7FFFFF);
    for (int flags = 0; flags < 4; flags++) {
        uint64_t frame = encode_out_frame(payload, flags & 1, flags & 2);
        CHECK_EQ(frame & 3, 2ull);
        CHECK_EQ(frame >> 40, uint64_t(crc8_serial(frame & 0xFFFFFFFFFFull, 0, 40)));
        OutFrame out = decode_out_frame(frame);
        CHECK(out.good);
        CHECK_EQ(out.payload, payload);
        CHECK_EQ(out.xoff, bool(flags & 1));
        CHECK_EQ(out.retrain, bool(flags & 2));
        CHECK(!decode_out_frame(encode_out_frame(payload, flags & 1, flags & 2, true)).good);
    }
    for (unsigned index = 0; index < 48; index++) {
        uint64_t frame = uint64_t(1) << index;
        unsigned lane = index / 24, beat = (index % 24) / 4, bit = index % 4;
        uint8_t beats[6];
        for (unsigned b = 0; b < 6; b++) {
            beats[b] = out_frame_beat(frame, b);
            CHECK_EQ(unsigned(beats[b]), b == beat ? 1u << (4 * lane + bit) : 0u);
        }
        CHECK_EQ(out_frame_from_beats(beats), frame);
    }
    uint64_t train = out_training_frame();
    CHECK(decode_out_frame(train).training);
    CHECK(!decode_out_frame(train).sync_ok);
    CHECK_EQ(out_frame_lane(train, 0), 0x0F3359u);
    CHECK_EQ(out_frame_lane(train, 1), 0x0F3359u);
    CHECK(!decode_out_frame(encode_out_frame(0, false, false)).training);
}
