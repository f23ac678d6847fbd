#include "frames.h"

namespace tb {

uint64_t make_event(unsigned type, unsigned conn, uint32_t psn, unsigned path)
{
    return uint64_t(type & 3) | (uint64_t(conn & 0x3FF) << 2) | (uint64_t(psn & 0xFFFFFF) << 12) |
           (uint64_t(path & 0x3F) << 36);
}

uint8_t crc8_bits(u128 bits, unsigned count)
{
    uint8_t crc = 0xFF;
    for (unsigned i = 0; i < count; i++) {
        unsigned feedback = ((crc >> 7) ^ unsigned(bits >> i)) & 1;
        crc = uint8_t((crc << 1) ^ (feedback ? 0x07 : 0x00));
    }
    return crc;
}

u128 in_data_frame(uint64_t event, bool xoff, bool retrain, bool bad_crc)
{
    u128 frame = u128(0xA) | (u128(xoff) << 4) | (u128(retrain) << 5) | (u128(event) << 8);
    uint8_t crc = crc8_bits(frame, 72);
    if (bad_crc) crc ^= 0x5A;
    return frame | (u128(crc) << 72);
}

u128 in_training_frame()
{
    u128 frame = 0;
    for (unsigned lane = 0; lane < kInLanes; lane++) frame |= u128(kInTrainLane) << (16 * lane);
    return frame;
}

OutFrame decode_out_frame(uint64_t lane0, uint64_t lane1)
{
    OutFrame out;
    lane0 &= 0xFFFFFF;
    lane1 &= 0xFFFFFF;
    if (lane0 == kOutTrainLane && lane1 == kOutTrainLane) {
        out.training = true;
        return out;
    }
    uint64_t frame = lane0 | (lane1 << 24);
    uint8_t crc = uint8_t(frame >> 40);
    out.good = (frame & 3) == 2 && crc8_bits(frame & 0xFFFFFFFFFFull, 40) == crc;
    out.xoff = (frame >> 2) & 1;
    out.retrain = (frame >> 3) & 1;
    out.payload = (frame >> 4) & 0xFFFFFFFFFull;
    return out;
}

}  // namespace tb
