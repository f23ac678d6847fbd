#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

// Register accesses as the management controller makes them: QSPI mode 0 at 50 MHz, outputs
// changed after the falling edge of SCK, input sampled on the rising edge, SCK stopped low and
// CS_N high between transactions.
class QspiHost {
public:
    struct Result {
        unsigned address = 0;
        bool write = false;
        uint32_t value = 0;                  // data read or written
        unsigned response = 0;               // READ response byte
        bool check = false;
        uint32_t expected = 0;
        int line = 0;
        uint64_t start = 0, end = 0;         // fs
    };

    void write(uint64_t at, unsigned address, uint32_t value, int line = 0);
    void read(uint64_t at, unsigned address, bool check = false, uint32_t expected = 0, int line = 0);

    uint64_t next_time() const;

    // At a step time: bus is the level of qspi_io before the step, as the port drives it.
    void step(uint64_t t, unsigned bus);
    bool idle() const { return steps_.empty() && requests_.empty(); }
    bool sck() const { return sck_; }
    bool cs_n() const { return cs_n_; }
    unsigned drive() const { return drive_ & enable_; }

    std::vector<Result> take_results();

private:
    struct Step {
        uint64_t t;
        bool sck, cs_n;
        unsigned drive, enable;
        bool sample;
    };
    static constexpr unsigned kOpRead = 0xEB, kOpWrite = 0x38;

    void expand(uint64_t t0, const Result& request);

    std::deque<Result> requests_;
    std::deque<Step> steps_;
    Result current_;
    std::vector<unsigned> nibbles_;          // sampled in the response and data cycles
    std::vector<Result> done_;
    uint64_t free_at_ = 0;                   // end of the gap after the last transaction
    bool sck_ = false, cs_n_ = true;
    unsigned drive_ = 0, enable_ = 0;
    bool active_ = false;
};

}  // namespace tb
