#pragma once

#include <cstdint>

namespace tracker {

// SIZES
constexpr unsigned kLinks = 4;
constexpr unsigned kBanks = 4;
constexpr unsigned kLines = 24;
constexpr unsigned kConnections = 1024;
constexpr unsigned kWindow = 2048;
constexpr unsigned kHandles = 12288;           // per plane ring
constexpr unsigned kMissEntries = 512;
constexpr uint32_t kPsnMask = 0xFFFFFF;
constexpr uint32_t kSlotDataMask = 0x1FFFFFFF;  // 29 data bits
constexpr uint16_t kRxTrainLane = 0x0F35;
constexpr uint32_t kTxTrainLane = 0x0F3359;
constexpr unsigned kNoHandle = 0x3FFF;          // never released, never matches a ring entry
constexpr unsigned kOpBits = 84;

// FIELD CODES
enum EventType : unsigned { EV_IDLE = 0, EV_SEND = 1, EV_RESEND = 2, EV_ACK = 3 };
enum PayloadType : unsigned { PL_IDLE = 0, PL_UPDATE = 1, PL_REQUEST = 2, PL_NOTICE = 3 };
enum SlotState : unsigned { ST_FREE = 0, ST_OUTSTANDING = 1, ST_REWOUND = 2, ST_ACKED = 3 };

enum OpCode : unsigned {
    OPC_SEND = 0, OPC_RESEND = 1, OPC_ACK = 2, OPC_REWIND = 3,
    OPC_CHECK = 4, OPC_FILL = 5, OPC_EVICT = 6, OPC_CLEAR = 7
};

enum Decision : unsigned {
    DEC_NEW = 0, DEC_RESENT = 1, DEC_LATE_SEND = 2, DEC_STALE_SEND = 3,
    DEC_ACKED = 4, DEC_EARLY_ACK = 5, DEC_DUP_ACK = 6,
    DEC_REWOUND = 7, DEC_REWIND_SKIP = 8, DEC_FILLED = 9, DEC_EVICTED = 10, DEC_CLEARED = 11,
    DEC_BACKSTOP = 12, DEC_CHECK_LIVE = 13, DEC_IGNORED = 15
};
constexpr unsigned kDecisions = 16;

enum Outcome : unsigned { OUT_DISPATCHED = 0, OUT_BEHIND = 1, OUT_PROTOCOL = 2, OUT_PARKED = 3 };

enum EccFlag : unsigned { ECC_CLEAN = 0, ECC_CORRECTED = 1, ECC_UNCORRECTABLE = 2 };

const char* decision_name(unsigned decision);
const char* outcome_name(unsigned outcome);

// CRC-8 (x^8+x^2+x+1, init 0xFF, bit 0 first, no final XOR)
uint8_t crc8_serial(uint64_t low, uint64_t high, unsigned bits);   // reference, one bit per step
uint8_t crc8(uint64_t low, uint64_t high, unsigned bits);          // table driven, same result

// INBOUND EVENT
struct Event {
    unsigned type = EV_IDLE;
    unsigned conn = 0;      // 10 bits
    uint32_t psn = 0;       // 24 bits
    unsigned path = 0;      // 6 bits, plane in 5:4
    bool lost = false;      // bit 42, a send reported again after a loss of its link
    uint32_t reserved = 0;  // bits 63:43, zero on the wire
};

uint64_t encode_event(const Event& event);
Event decode_event(uint64_t word);
inline unsigned path_plane(unsigned path) { return (path >> 4) & 3; }
inline bool event_lost(uint64_t word) { return (word >> 42) & 1; }

// INBOUND FRAME (80 bits)
struct Frame80 {
    uint64_t low = 0;     // bits 63:0
    uint16_t high = 0;    // bits 79:64
    bool bit(unsigned index) const;
    void set_bit(unsigned index, bool value);
    bool operator==(const Frame80& other) const { return low == other.low && high == other.high; }
};

struct InFrame {
    bool good = false;      // sync 4'b1010 and CRC match
    bool sync_ok = false;
    bool crc_ok = false;
    bool training = false;  // every lane carries the training pattern in phase
    bool xoff = false;
    bool retrain = false;
    uint64_t event = 0;
};

Frame80 encode_in_frame(uint64_t event, bool xoff, bool retrain, bool corrupt_crc = false);
InFrame decode_in_frame(const Frame80& frame);
Frame80 in_training_frame();
uint16_t in_frame_lane(const Frame80& frame, unsigned lane);        // 16 bits, bit 0 first on the wire
uint32_t in_frame_beat(const Frame80& frame, unsigned beat);        // rx_data word, rx_data[4l+i] = bit 16l+4b+i
Frame80 in_frame_from_beats(const uint32_t beats[4]);

// OUTBOUND PAYLOAD (36 bits)
struct Payload {
    unsigned type = PL_IDLE;
    unsigned conn = 0;
    uint32_t psn = 0;
    bool operator==(const Payload& other) const {
        return type == other.type && conn == other.conn && psn == other.psn;
    }
};

uint64_t encode_payload(const Payload& payload);
uint64_t encode_payload(unsigned type, unsigned conn, uint32_t psn);
Payload decode_payload(uint64_t word);

// OUTBOUND FRAME (48 bits)
struct OutFrame {
    bool good = false;
    bool sync_ok = false;
    bool crc_ok = false;
    bool training = false;
    bool xoff = false;
    bool retrain = false;
    uint64_t payload = 0;
};

uint64_t encode_out_frame(uint64_t payload, bool xoff, bool retrain, bool corrupt_crc = false);
OutFrame decode_out_frame(uint64_t frame);
uint64_t out_training_frame();
uint32_t out_frame_lane(uint64_t frame, unsigned lane);             // 24 bits, bit 0 first on the wire
uint8_t out_frame_beat(uint64_t frame, unsigned beat);              // tx_data byte, tx_data[4l+i] = bit 24l+4b+i
uint64_t out_frame_from_beats(const uint8_t beats[6]);

// SLOT WORD (29 data bits)
struct Slot {
    unsigned state = ST_FREE;
    unsigned path = 0;
    unsigned handle = 0;
    unsigned retries = 0;
    unsigned epoch = 0;   // PSN[12:11]
    unsigned ring = 0;
    bool operator==(const Slot& other) const;
};

uint32_t pack_slot(const Slot& slot);
Slot unpack_slot(uint32_t data);

// BANK OPERATION (84 bits)
// A FILL carries its slot word in bits 78:50, over handle, ring and the low 13 bits of the old
// handle; fill_data() and set_fill_data() give that view.
struct BankOp {
    unsigned code = OPC_SEND;
    unsigned line = 0;
    uint32_t psn = 0;
    unsigned path = 0;
    unsigned link = 0;
    unsigned conn = 0;
    unsigned handle = 0;
    unsigned ring = 0;
    unsigned old_handle = 0;
    unsigned old_ring = 0;
    bool whole = false;      // whole-path rewind, or an uncorrectable word to rebuild (FILL)
    bool replay = false;     // replayed from the miss buffer
    uint32_t fill_data() const;
    void set_fill_data(uint32_t data);
    bool operator==(const BankOp& other) const;
};

void encode_op(const BankOp& op, uint64_t* low, uint32_t* high);   // high holds bits 83:64
BankOp decode_op(uint64_t low, uint32_t high);
BankOp decode_op_words(const uint32_t words[3]);                    // Verilator wide layout, word 0 = bits 31:0

// ADDRESSING
inline unsigned psn_bank(uint32_t psn) { return psn & 3; }
inline unsigned psn_epoch(uint32_t psn) { return (psn >> 11) & 3; }
inline unsigned psn_slot(uint32_t psn) { return psn & (kWindow - 1); }
inline unsigned slot_address(unsigned line, uint32_t psn) { return (line << 9) | ((psn >> 2) & 0x1FF); }
inline unsigned bitmap_address(unsigned line, uint32_t psn) { return (line << 4) | ((psn >> 7) & 0xF); }
inline unsigned bitmap_bit(uint32_t psn) { return (psn >> 2) & 0x1F; }

// Bitmap bit of a slot; a position of window PSN p is acked when bit ^ p[11] is one.
inline unsigned slot_bitmap_bit(const Slot& slot) {
    return (slot.epoch & 1) ^ (slot.state == ST_ACKED ? 1u : 0u);
}

// WINDOW ARITHMETIC
inline uint32_t psn_distance(uint32_t from, uint32_t to) { return (to - from) & kPsnMask; }
inline uint32_t psn_add(uint32_t psn, uint32_t delta) { return (psn + delta) & kPsnMask; }
unsigned classify_window(uint32_t edge, uint32_t psn);   // OUT_DISPATCHED, OUT_BEHIND or OUT_PROTOCOL

// SLOT DECISION TABLE
struct SlotResult {
    unsigned decision = DEC_NEW;
    bool write = false;
    Slot next;
    bool release = false;          // a handle is done: the slot's old one, or the op's own (hand-back)
    unsigned release_ring = 0;
    unsigned release_handle = 0;
    bool ack = false;              // ack_valid toward the scan
    bool request = false;          // retransmit request (conn, OP_PSN, new ring and handle, OP_LINK)
    bool returned = false;         // old word returned (FILL, EVICT)
    bool anomaly = false;          // slot two epochs ahead of the event
};

// The slot is read corrected; an uncorrectable word is decided as a free slot of epoch 0, except
// that a FILL's own data is trusted. Bank and line are not looked at (see decide_in_bank).
SlotResult decide(const Slot& old_slot, const BankOp& op, bool uncorrectable = false);
SlotResult decide_in_bank(unsigned bank, const Slot& old_slot, const BankOp& op, bool uncorrectable = false);
Slot rebuilt_slot(uint32_t window_psn);   // uncorrectable word: rewound, no handle, epoch of the PSN
inline uint32_t window_psn(uint32_t edge, unsigned slot)
{
    return (edge + ((slot - edge) & (kWindow - 1))) & kPsnMask;
}

}  // namespace tracker
