#pragma once

#include <cstdint>

namespace tb {

using u128 = unsigned __int128;

constexpr uint16_t kInTrainLane = 0x0F35;
constexpr uint32_t kOutTrainLane = 0x0F3359;
constexpr unsigned kInLanes = 5;
constexpr unsigned kOutLanes = 2;

// EVENTS AND PAYLOADS
uint64_t make_event(unsigned type, unsigned conn, uint32_t psn, unsigned path);
inline unsigned event_type(uint64_t word) { return unsigned(word & 3); }
inline unsigned event_conn(uint64_t word) { return unsigned((word >> 2) & 0x3FF); }
inline uint32_t event_psn(uint64_t word) { return uint32_t((word >> 12) & 0xFFFFFF); }
inline unsigned event_path(uint64_t word) { return unsigned((word >> 36) & 0x3F); }
constexpr uint64_t kEventLost = uint64_t(1) << 42;   // a send reported again after a loss of its link
inline bool event_lost(uint64_t word) { return (word >> 42) & 1; }

inline unsigned payload_type(uint64_t payload) { return unsigned(payload & 3); }
inline unsigned payload_conn(uint64_t payload) { return unsigned((payload >> 2) & 0x3FF); }
inline uint32_t payload_psn(uint64_t payload) { return uint32_t((payload >> 12) & 0xFFFFFF); }

// CRC-8, polynomial 0x07, register starts at 0xFF, bit 0 first
uint8_t crc8_bits(u128 bits, unsigned count);

// INBOUND FRAME (80 bits)
u128 in_data_frame(uint64_t event, bool xoff, bool retrain, bool bad_crc);
u128 in_training_frame();
inline bool in_lane_bit(u128 frame, unsigned lane, unsigned index)
{
    return (frame >> (16 * lane + index)) & 1;
}

// OUTBOUND FRAME (48 bits)
struct OutFrame {
    bool training = false;
    bool good = false;       // sync 2'b10 and CRC match
    bool xoff = false;
    bool retrain = false;
    uint64_t payload = 0;    // 36 bits
};

OutFrame decode_out_frame(uint64_t lane0, uint64_t lane1);

}  // namespace tb
