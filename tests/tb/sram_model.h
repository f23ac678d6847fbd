#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

namespace tb {

// Board and device figures of the SRAM budget, in ps. Times at our pins are sim times, and
// sram_k and the other outputs leave through the same kind of I/O register, so their common
// output delay is left out and only the skew between them is applied.
struct SramTiming {
    uint64_t setup = 1500, hold = 500;          // SRAM, address, control and data against sram_k
    uint64_t skew = 700;                        // sram_k against the other outputs, pins and board
    uint64_t data_hold = 1300, data_valid = 3000;   // SRAM clock to data
    uint64_t turn_on = 1300, turn_off = 3000;   // SRAM output enable and release after its clock
    uint64_t loop_min = 3800, loop_max = 5100;  // sram_k output delay and both board flights
    uint64_t capture_setup = 500, capture_hold = 500;   // our input register
};

struct SramPins {
    bool k = false;
    bool ce_n = true, we_n = true, adv_ld_n = false, oe_n = true, cen_n = false, zz = false;
    uint32_t addr = 0;
    unsigned bw_n = 0;
    uint64_t dq_out = 0;                        // what the design drives
    uint64_t dq_drive = 0;                      // bits the design drives
};

// Cycle-accurate 2M x 36 NoBL pipelined SRAM at the pins: a command is taken at each rising
// edge of sram_k, write data at the second edge after its address, read data leaves after the
// second edge. Read data is put on dq with the budget's delays, and every time outside the
// window in which our register may capture it carries a random word. Storage is sparse and
// outlives any reset of the design.
class SramModel {
public:
    static constexpr uint32_t kWords = 1u << 21;
    static constexpr uint64_t kMask = (uint64_t(1) << 36) - 1;

    explicit SramModel(const SramTiming& timing = SramTiming(), uint64_t seed = 1);

    // Value the SRAM presents at time t (fs) and the next time it changes.
    uint64_t dq(uint64_t t);
    uint64_t next_time() const;

    // Pins after the design was evaluated at time t (fs).
    void observe(uint64_t t, const SramPins& pins);

    // Error injection and direct access
    void flip(uint32_t addr, unsigned bit);
    void schedule_flip(uint64_t t, uint32_t addr, unsigned bit);
    bool parse_flip(const std::string& text, uint64_t origin = 0);   // "addr:bit" or "addr:bit@ns"
    uint64_t peek(uint32_t addr) const;
    void poke(uint32_t addr, uint64_t word);
    bool written(uint32_t addr) const { return memory_.count(addr) != 0; }

    // Word of a flipped address before its first flip (restored) or after its last one. False if
    // the address never took a flip.
    bool flip_reference(uint32_t addr, bool restored, uint64_t* word) const;

    // Scrub checks, off unless a trace programs the scrub. With them on, the model fails a write
    // of a word that follows another write of it with no read between, when two reads of the word
    // came before the first write, which is how two read-modify-writes of one word look when they
    // overlap. It also keeps the address of every write for take_writes().
    void watch_order(bool on) { watch_order_ = on; }
    std::vector<uint32_t> take_writes();

    // Contents of words never written: 0 reads them as zero, any other seed as a hash of the address.
    void set_background(uint64_t seed) { background_seed_ = seed; }

    bool ok() const { return error_count_ == 0; }
    unsigned error_count() const { return error_count_; }
    const std::vector<std::string>& errors() const { return errors_; }

    // Reads of the table of one connection, words {conn, 0 to 2,047}
    uint64_t table_reads(unsigned conn) const { return table_reads_[conn & 1023]; }

    // Every command taken at sram_k since the last call, kept while log_accesses is on
    void log_accesses(bool on) { log_accesses_ = on; }
    struct Access {
        uint64_t t;
        uint32_t addr;
        bool write;
    };
    std::vector<Access> take_accesses()
    {
        std::vector<Access> out;
        out.swap(accesses_);
        return out;
    }

    uint64_t reads() const { return reads_; }
    uint64_t writes() const { return writes_; }
    uint64_t edges() const { return edges_; }
    uint64_t unwritten_reads() const { return unwritten_reads_; }
    uint64_t flips() const { return flips_; }

private:
    struct Command {
        bool write = false;
        uint32_t addr = 0;
        uint64_t edge = 0;                      // edge index of the address
    };
    struct Change {
        uint64_t t;
        uint64_t value;
    };
    struct Flip {
        uint64_t t;
        uint32_t addr;
        unsigned bit;
    };

    void fail(uint64_t t, const char* format, ...);
    void rising_edge(uint64_t t, const SramPins& pins);
    uint64_t background(uint32_t addr) const;
    uint64_t noise();
    void drive(uint64_t from, uint64_t until, uint64_t value);

    SramTiming timing_;
    std::mt19937_64 random_;
    std::unordered_map<uint32_t, uint64_t> memory_;
    std::deque<Command> pipeline_;              // commands whose data slot is still ahead
    std::deque<Change> changes_;                // scheduled values of dq at our pins
    std::vector<Flip> pending_flips_;
    uint64_t value_ = 0;
    uint64_t background_seed_ = 1;

    SramPins last_;
    bool started_ = false;
    uint64_t edges_ = 0;
    uint64_t last_edge_ = 0;                    // fs
    bool last_edge_selected_ = false;
    uint64_t control_changed_ = 0, address_changed_ = 0, data_changed_ = 0;
    bool control_seen_ = false, address_seen_ = false, data_seen_ = false;
    uint64_t data_sampled_ = 0;                 // edge time of the last write data sample, fs
    bool data_hold_open_ = false;

    // Drive intervals at the SRAM pins, for the contention check
    uint64_t sram_drive_from_ = 0, sram_drive_until_ = 0;
    bool sram_drives_ = false;
    uint64_t our_drive_from_ = 0, our_drive_until_ = 0;
    bool we_drive_ = false, we_drove_ = false;

    // Per flipped address: the word before the first flip and after the last
    std::unordered_map<uint32_t, std::pair<uint64_t, uint64_t>> flipped_;

    struct Order {
        unsigned reads = 0;                     // since the last write
        unsigned reads_before_write = 0;        // before the last write
        bool last_write = false;
    };
    void order(uint64_t t, uint32_t addr, bool write);
    bool watch_order_ = false;
    std::unordered_map<uint32_t, Order> order_;
    std::vector<uint32_t> written_;

    std::vector<uint64_t> table_reads_ = std::vector<uint64_t>(1024);
    std::vector<Access> accesses_;
    bool log_accesses_ = false;
    uint64_t reads_ = 0, writes_ = 0, unwritten_reads_ = 0, flips_ = 0;
    unsigned error_count_ = 0;
    std::vector<std::string> errors_;
};

}  // namespace tb
