#include "qspi_host.h"

#include <algorithm>

namespace tb {

namespace {
constexpr uint64_t kNs = 1000000;
constexpr uint64_t kHalf = 10 * kNs;         // 50 MHz
constexpr uint64_t kCsSetup = 10 * kNs;
constexpr uint64_t kCsGap = 40 * kNs;
constexpr uint64_t kNever = ~uint64_t(0);
}  // namespace

void QspiHost::write(uint64_t at, unsigned address, uint32_t value, int line)
{
    Result r;
    r.start = at;
    r.address = address;
    r.write = true;
    r.value = value;
    r.line = line;
    requests_.push_back(r);
}

void QspiHost::read(uint64_t at, unsigned address, bool check, uint32_t expected, int line)
{
    Result r;
    r.start = at;
    r.address = address;
    r.check = check;
    r.expected = expected;
    r.line = line;
    requests_.push_back(r);
}

uint64_t QspiHost::next_time() const
{
    if (!steps_.empty()) return steps_.front().t;
    if (requests_.empty()) return kNever;
    return std::max(requests_.front().start, free_at_);
}

// Cycle i drives its bits from the falling edge that ends cycle i-1 (from CS_N for the first) and
// is sampled at its rising edge, kCsSetup after CS_N falls for the first.
void QspiHost::expand(uint64_t t0, const Result& request)
{
    struct Cycle {
        unsigned drive, enable;
        bool sample;
    };
    std::vector<Cycle> cycles;
    unsigned opcode = request.write ? kOpWrite : kOpRead;
    for (int n = 7; n >= 0; n--) cycles.push_back({(opcode >> n) & 1, 1, false});
    for (int n = 3; n >= 0; n--) cycles.push_back({(request.address >> (4 * n)) & 15, 15, false});
    if (request.write) {
        for (int n = 7; n >= 0; n--) cycles.push_back({(request.value >> (4 * n)) & 15, 15, false});
    } else {
        for (int n = 0; n < 8; n++) cycles.push_back({0, 0, false});
        for (int n = 0; n < 10; n++) cycles.push_back({0, 0, true});
    }

    uint64_t rise = t0 + kCsSetup;
    steps_.push_back({t0, false, false, cycles[0].drive, cycles[0].enable, false});
    for (size_t i = 0; i < cycles.size(); i++) {
        uint64_t rise_i = rise + 2 * kHalf * i;
        if (i > 0) steps_.push_back({rise_i - kHalf, false, false, cycles[i].drive, cycles[i].enable, false});
        steps_.push_back({rise_i, true, false, cycles[i].drive, cycles[i].enable, cycles[i].sample});
    }
    uint64_t fall = rise + 2 * kHalf * (cycles.size() - 1) + kHalf;
    steps_.push_back({fall, false, false, 0, 0, false});
    steps_.push_back({fall + kHalf, false, true, 0, 0, false});
    free_at_ = fall + kHalf + kCsGap;
}

void QspiHost::step(uint64_t t, unsigned bus)
{
    if (steps_.empty() && !requests_.empty() && t >= next_time()) {
        current_ = requests_.front();
        requests_.pop_front();
        current_.start = t;
        nibbles_.clear();
        active_ = true;
        expand(t, current_);
    }
    while (!steps_.empty() && steps_.front().t <= t) {
        const Step& s = steps_.front();
        if (s.sample) nibbles_.push_back(bus & 15);
        sck_ = s.sck;
        cs_n_ = s.cs_n;
        drive_ = s.drive;
        enable_ = s.enable;
        steps_.pop_front();
    }
    if (active_ && steps_.empty()) {
        active_ = false;
        current_.end = t;
        if (!current_.write && nibbles_.size() == 10) {
            current_.response = (nibbles_[0] << 4) | nibbles_[1];
            current_.value = 0;
            for (size_t i = 2; i < 10; i++) current_.value = (current_.value << 4) | nibbles_[i];
        }
        done_.push_back(current_);
    }
}

std::vector<QspiHost::Result> QspiHost::take_results()
{
    std::vector<Result> results;
    results.swap(done_);
    return results;
}

}  // namespace tb
