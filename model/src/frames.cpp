#include "tracker_frames.h"

#include <array>

namespace tracker {

const char* decision_name(unsigned decision)
{
    static const char* const names[] = {
        "DEC_NEW", "DEC_RESENT", "DEC_LATE_SEND", "DEC_STALE_SEND", "DEC_ACKED",
        "DEC_EARLY_ACK", "DEC_DUP_ACK", "DEC_REWOUND", "DEC_REWIND_SKIP", "DEC_FILLED",
        "DEC_EVICTED", "DEC_CLEARED", "DEC_BACKSTOP", "DEC_CHECK_LIVE", "DEC_UNKNOWN", "DEC_IGNORED"};
    return decision < kDecisions ? names[decision] : "DEC_UNKNOWN";
}

const char* outcome_name(unsigned outcome)
{
    static const char* const names[] = {"dispatched", "behind edge", "protocol error", "parked"};
    return outcome < 4 ? names[outcome] : "unknown";
}

// CRC-8

static inline bool wide_bit(uint64_t low, uint64_t high, unsigned index)
{
    return index < 64 ? (low >> index) & 1 : (high >> (index - 64)) & 1;
}

uint8_t crc8_serial(uint64_t low, uint64_t high, unsigned bits)
{
    uint8_t crc = 0xFF;
    for (unsigned i = 0; i < bits; i++) {
        unsigned feedback = ((crc >> 7) & 1) ^ (wide_bit(low, high, i) ? 1 : 0);
        crc = static_cast<uint8_t>((crc << 1) ^ (feedback ? 0x07 : 0x00));
    }
    return crc;
}

namespace {

struct CrcTable {
    std::array<uint8_t, 256> next{};
    std::array<uint8_t, 256> reversed{};
    CrcTable()
    {
        for (unsigned x = 0; x < 256; x++) {
            uint8_t crc = static_cast<uint8_t>(x);
            for (int i = 0; i < 8; i++)
                crc = static_cast<uint8_t>((crc << 1) ^ ((crc & 0x80) ? 0x07 : 0x00));
            next[x] = crc;
            uint8_t r = 0;
            for (int i = 0; i < 8; i++)
                if (x & (1u << i)) r |= static_cast<uint8_t>(0x80 >> i);
            reversed[x] = r;
        }
    }
};

const CrcTable& crc_table()
{
    static const CrcTable table;
    return table;
}

}  // namespace

// The first bit of each byte meets crc[7], so a byte enters bit-reversed.
uint8_t crc8(uint64_t low, uint64_t high, unsigned bits)
{
    const CrcTable& table = crc_table();
    uint8_t crc = 0xFF;
    unsigned i = 0;
    for (; i + 8 <= bits; i += 8) {
        unsigned byte = i < 64 ? (low >> i) & 0xFF : (high >> (i - 64)) & 0xFF;
        crc = table.next[crc ^ table.reversed[byte]];
    }
    for (; i < bits; i++) {
        unsigned feedback = ((crc >> 7) & 1) ^ (wide_bit(low, high, i) ? 1 : 0);
        crc = static_cast<uint8_t>((crc << 1) ^ (feedback ? 0x07 : 0x00));
    }
    return crc;
}

// INBOUND EVENT

uint64_t encode_event(const Event& event)
{
    return (uint64_t(event.type & 3)) | (uint64_t(event.conn & 0x3FF) << 2) |
           (uint64_t(event.psn & kPsnMask) << 12) | (uint64_t(event.path & 0x3F) << 36) |
           (uint64_t(event.lost) << 42) | (uint64_t(event.reserved & 0x1FFFFF) << 43);
}

Event decode_event(uint64_t word)
{
    Event event;
    event.type = word & 3;
    event.conn = (word >> 2) & 0x3FF;
    event.psn = (word >> 12) & kPsnMask;
    event.path = (word >> 36) & 0x3F;
    event.lost = (word >> 42) & 1;
    event.reserved = (word >> 43) & 0x1FFFFF;
    return event;
}

// INBOUND FRAME

bool Frame80::bit(unsigned index) const
{
    return wide_bit(low, high, index);
}

void Frame80::set_bit(unsigned index, bool value)
{
    if (index < 64) {
        low = (low & ~(uint64_t(1) << index)) | (uint64_t(value) << index);
    } else {
        unsigned shift = index - 64;
        high = static_cast<uint16_t>((high & ~(1u << shift)) | (unsigned(value) << shift));
    }
}

Frame80 encode_in_frame(uint64_t event, bool xoff, bool retrain, bool corrupt_crc)
{
    Frame80 frame;
    frame.low = 0xA | (uint64_t(xoff) << 4) | (uint64_t(retrain) << 5) | (event << 8);
    frame.high = static_cast<uint16_t>(event >> 56);
    uint8_t crc = crc8(frame.low, frame.high & 0xFF, 72);
    if (corrupt_crc) crc ^= 0x01;
    frame.high = static_cast<uint16_t>((frame.high & 0xFF) | (unsigned(crc) << 8));
    return frame;
}

uint16_t in_frame_lane(const Frame80& frame, unsigned lane)
{
    uint16_t value = 0;
    for (unsigned i = 0; i < 16; i++)
        if (frame.bit(16 * lane + i)) value |= static_cast<uint16_t>(1u << i);
    return value;
}

InFrame decode_in_frame(const Frame80& frame)
{
    InFrame out;
    out.training = true;
    for (unsigned lane = 0; lane < 5; lane++)
        if (in_frame_lane(frame, lane) != kRxTrainLane) out.training = false;
    out.sync_ok = (frame.low & 0xF) == 0xA;
    out.xoff = (frame.low >> 4) & 1;
    out.retrain = (frame.low >> 5) & 1;
    out.event = (frame.low >> 8) | (uint64_t(frame.high & 0xFF) << 56);
    out.crc_ok = crc8(frame.low, frame.high & 0xFF, 72) == (frame.high >> 8);
    out.good = out.sync_ok && out.crc_ok;
    return out;
}

Frame80 in_training_frame()
{
    Frame80 frame;
    for (unsigned lane = 0; lane < 5; lane++)
        for (unsigned i = 0; i < 16; i++)
            frame.set_bit(16 * lane + i, (kRxTrainLane >> i) & 1);
    return frame;
}

uint32_t in_frame_beat(const Frame80& frame, unsigned beat)
{
    uint32_t word = 0;
    for (unsigned lane = 0; lane < 5; lane++)
        for (unsigned i = 0; i < 4; i++)
            if (frame.bit(16 * lane + 4 * beat + i)) word |= 1u << (4 * lane + i);
    return word;
}

Frame80 in_frame_from_beats(const uint32_t beats[4])
{
    Frame80 frame;
    for (unsigned beat = 0; beat < 4; beat++)
        for (unsigned lane = 0; lane < 5; lane++)
            for (unsigned i = 0; i < 4; i++)
                frame.set_bit(16 * lane + 4 * beat + i, (beats[beat] >> (4 * lane + i)) & 1);
    return frame;
}

// OUTBOUND PAYLOAD

uint64_t encode_payload(unsigned type, unsigned conn, uint32_t psn)
{
    return uint64_t(type & 3) | (uint64_t(conn & 0x3FF) << 2) | (uint64_t(psn & kPsnMask) << 12);
}

uint64_t encode_payload(const Payload& payload)
{
    return encode_payload(payload.type, payload.conn, payload.psn);
}

Payload decode_payload(uint64_t word)
{
    Payload payload;
    payload.type = word & 3;
    payload.conn = (word >> 2) & 0x3FF;
    payload.psn = (word >> 12) & kPsnMask;
    return payload;
}

// OUTBOUND FRAME

uint64_t encode_out_frame(uint64_t payload, bool xoff, bool retrain, bool corrupt_crc)
{
    uint64_t frame = 0x2 | (uint64_t(xoff) << 2) | (uint64_t(retrain) << 3) |
                     ((payload & 0xFFFFFFFFFull) << 4);
    uint8_t crc = crc8(frame, 0, 40);
    if (corrupt_crc) crc ^= 0x01;
    return frame | (uint64_t(crc) << 40);
}

uint32_t out_frame_lane(uint64_t frame, unsigned lane)
{
    return (frame >> (24 * lane)) & 0xFFFFFF;
}

OutFrame decode_out_frame(uint64_t frame)
{
    OutFrame out;
    out.training = out_frame_lane(frame, 0) == kTxTrainLane && out_frame_lane(frame, 1) == kTxTrainLane;
    out.sync_ok = (frame & 3) == 2;
    out.xoff = (frame >> 2) & 1;
    out.retrain = (frame >> 3) & 1;
    out.payload = (frame >> 4) & 0xFFFFFFFFFull;
    out.crc_ok = crc8(frame & 0xFFFFFFFFFFull, 0, 40) == ((frame >> 40) & 0xFF);
    out.good = out.sync_ok && out.crc_ok;
    return out;
}

uint64_t out_training_frame()
{
    return uint64_t(kTxTrainLane) | (uint64_t(kTxTrainLane) << 24);
}

uint8_t out_frame_beat(uint64_t frame, unsigned beat)
{
    uint8_t byte = 0;
    for (unsigned lane = 0; lane < 2; lane++)
        for (unsigned i = 0; i < 4; i++)
            if ((frame >> (24 * lane + 4 * beat + i)) & 1) byte |= static_cast<uint8_t>(1u << (4 * lane + i));
    return byte;
}

uint64_t out_frame_from_beats(const uint8_t beats[6])
{
    uint64_t frame = 0;
    for (unsigned beat = 0; beat < 6; beat++)
        for (unsigned lane = 0; lane < 2; lane++)
            for (unsigned i = 0; i < 4; i++)
                if ((beats[beat] >> (4 * lane + i)) & 1) frame |= uint64_t(1) << (24 * lane + 4 * beat + i);
    return frame;
}

// SLOT WORD

bool Slot::operator==(const Slot& other) const
{
    return pack_slot(*this) == pack_slot(other);
}

uint32_t pack_slot(const Slot& slot)
{
    return (slot.state & 3) | ((slot.path & 0x3F) << 2) | ((slot.handle & 0x3FFF) << 8) |
           ((slot.retries & 7) << 22) | ((slot.epoch & 3) << 25) | ((slot.ring & 3) << 27);
}

Slot unpack_slot(uint32_t data)
{
    Slot slot;
    slot.state = data & 3;
    slot.path = (data >> 2) & 0x3F;
    slot.handle = (data >> 8) & 0x3FFF;
    slot.retries = (data >> 22) & 7;
    slot.epoch = (data >> 25) & 3;
    slot.ring = (data >> 27) & 3;
    return slot;
}

// BANK OPERATION

uint32_t BankOp::fill_data() const
{
    return (handle & 0x3FFF) | ((ring & 3) << 14) | ((old_handle & 0x1FFF) << 16);
}

void BankOp::set_fill_data(uint32_t data)
{
    handle = data & 0x3FFF;
    ring = (data >> 14) & 3;
    old_handle = (data >> 16) & 0x1FFF;
}

bool BankOp::operator==(const BankOp& other) const
{
    return code == other.code && line == other.line && psn == other.psn && path == other.path &&
           link == other.link && conn == other.conn && handle == other.handle && ring == other.ring &&
           old_handle == other.old_handle && old_ring == other.old_ring && whole == other.whole &&
           replay == other.replay;
}

void encode_op(const BankOp& op, uint64_t* low, uint32_t* high)
{
    *low = uint64_t(op.code & 7) | (uint64_t(op.line & 0x1F) << 3) | (uint64_t(op.psn & kPsnMask) << 8) |
           (uint64_t(op.path & 0x3F) << 32) | (uint64_t(op.link & 3) << 38) |
           (uint64_t(op.conn & 0x3FF) << 40) | (uint64_t(op.handle & 0x3FFF) << 50);
    *high = (op.ring & 3) | ((op.old_handle & 0x3FFF) << 2) | ((op.old_ring & 3) << 16) |
            (uint32_t(op.whole) << 18) | (uint32_t(op.replay) << 19);
}

BankOp decode_op(uint64_t low, uint32_t high)
{
    BankOp op;
    op.code = low & 7;
    op.line = (low >> 3) & 0x1F;
    op.psn = (low >> 8) & kPsnMask;
    op.path = (low >> 32) & 0x3F;
    op.link = (low >> 38) & 3;
    op.conn = (low >> 40) & 0x3FF;
    op.handle = (low >> 50) & 0x3FFF;
    op.ring = high & 3;
    op.old_handle = (high >> 2) & 0x3FFF;
    op.old_ring = (high >> 16) & 3;
    op.whole = (high >> 18) & 1;
    op.replay = (high >> 19) & 1;
    return op;
}

BankOp decode_op_words(const uint32_t words[3])
{
    return decode_op(uint64_t(words[0]) | (uint64_t(words[1]) << 32), words[2] & 0xFFFFF);
}

// WINDOW CHECK

unsigned classify_window(uint32_t edge, uint32_t psn)
{
    uint32_t distance = psn_distance(edge, psn);
    if (distance < kWindow) return OUT_DISPATCHED;
    if (distance >= (1u << 23)) return OUT_BEHIND;
    return OUT_PROTOCOL;
}

// SLOT DECISION TABLE

Slot rebuilt_slot(uint32_t window_psn)
{
    return Slot{ST_REWOUND, 0, kNoHandle, 0, psn_epoch(window_psn), 0};
}

SlotResult decide(const Slot& read_slot, const BankOp& op, bool uncorrectable)
{
    SlotResult result;
    const Slot old_slot = uncorrectable ? Slot() : read_slot;
    result.next = old_slot;

    unsigned event_epoch = psn_epoch(op.psn);
    unsigned rel = (old_slot.epoch - event_epoch) & 3;
    bool free_slot = old_slot.state == ST_FREE;
    bool older = free_slot || rel == 3 || rel == 2;
    bool same = !free_slot && rel == 0;
    bool live = old_slot.state == ST_OUTSTANDING || old_slot.state == ST_REWOUND;
    auto release = [&](unsigned ring, unsigned handle) {
        result.release = handle != kNoHandle;
        result.release_ring = ring & 3;
        result.release_handle = handle;
    };

    switch (op.code) {
    case OPC_SEND:
    case OPC_RESEND:
        result.anomaly = !free_slot && rel == 2;
        if (older) {
            result.decision = DEC_NEW;
            result.write = true;
            result.next = Slot{ST_OUTSTANDING, op.path, op.handle, 0, event_epoch, op.ring};
        } else if (same && live) {
            result.decision = DEC_RESENT;
            result.write = true;
            release(old_slot.ring, old_slot.handle);
            unsigned retries = old_slot.retries < 7 ? old_slot.retries + 1 : 7;
            result.next = Slot{ST_OUTSTANDING, op.path, op.handle, retries, old_slot.epoch, op.ring};
        } else {
            result.decision = same ? DEC_LATE_SEND : DEC_STALE_SEND;
            release(op.ring, op.handle);
        }
        return result;

    case OPC_ACK:
        result.anomaly = !free_slot && rel == 2;
        if (older) {
            result.decision = DEC_EARLY_ACK;
            result.write = true;
            result.ack = true;
            result.next = Slot{ST_ACKED, op.path, 0, 0, event_epoch, 0};
        } else if (same && live) {
            result.decision = DEC_ACKED;
            result.write = true;
            result.ack = true;
            release(old_slot.ring, old_slot.handle);
            result.next.state = ST_ACKED;
        } else {
            result.decision = DEC_DUP_ACK;
        }
        return result;

    case OPC_REWIND:
        if (same && live && old_slot.ring == (op.old_ring & 3) && old_slot.handle == op.old_handle &&
            (!op.whole || old_slot.path == op.path)) {
            result.decision = DEC_REWOUND;
            result.write = true;
            result.request = true;
            release(old_slot.ring, old_slot.handle);
            result.next.state = ST_REWOUND;
            result.next.ring = op.ring & 3;
            result.next.handle = op.handle;
        } else {
            result.decision = DEC_REWIND_SKIP;
            release(op.ring, op.handle);
        }
        return result;

    case OPC_CHECK:
        if (older || (same && live && old_slot.handle == kNoHandle)) {
            result.decision = DEC_BACKSTOP;
            result.write = true;
            result.request = true;
            result.next = Slot{ST_REWOUND, 0, op.handle, 0, event_epoch, op.ring};
        } else {
            result.decision = DEC_CHECK_LIVE;
            release(op.ring, op.handle);
        }
        return result;

    case OPC_FILL:
        result.decision = DEC_FILLED;
        result.write = true;
        result.returned = true;
        result.next = op.whole ? rebuilt_slot(op.psn) : unpack_slot(op.fill_data());
        return result;

    case OPC_EVICT:
        result.decision = DEC_EVICTED;
        result.write = true;
        result.returned = true;
        result.next = Slot();
        return result;

    default:
        result.decision = DEC_CLEARED;
        result.write = true;
        result.next = Slot();
        return result;
    }
}

SlotResult decide_in_bank(unsigned bank, const Slot& old_slot, const BankOp& op, bool uncorrectable)
{
    if (psn_bank(op.psn) != bank || op.line >= kLines) {
        SlotResult ignored;
        ignored.decision = DEC_IGNORED;
        ignored.next = old_slot;
        return ignored;
    }
    return decide(old_slot, op, uncorrectable);
}

}  // namespace tracker
