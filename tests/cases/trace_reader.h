#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <utility>
#include <vector>

namespace tb {

constexpr uint64_t kFsPerNs = 1000000;
constexpr long kParkedSent = -2;

struct TraceEvent {
    uint64_t time = 0;       // fs after the end of the start-up
    unsigned link = 0;
    uint64_t word = 0;
    bool bad_crc = false;
    bool first = false;      // must go in the first data frame after the link comes back
    int line = 0;            // trace line, 0 for generated events
    bool drop = false;       // send: the fabric loses the packet, its ACK never comes
    bool drop_ack = false;   // send: the packet arrives and its ACK is lost
    bool no_record = false;  // send: the frame is corrupted, the ACK comes as usual
    bool before_stop = false;  // in the last frame slot that ends stop_gap or more before the next clock stop
    uint64_t stop_gap = 0;     // fs
};

// A link loss stops the clock like a clock stop and also loses the packets of that plane that have no
// ACK delivered by the stop. A bad-frame run has no duration of its own, only a count of frames.
enum WindowKind { WIN_CLOCKSTOP, WIN_GARBLE, WIN_XOFFHOLD, WIN_RETRAIN, WIN_LINKLOSS, WIN_BADFRAMES };

struct TraceWindow {
    WindowKind kind = WIN_GARBLE;
    unsigned link = 0;
    uint64_t start = 0;      // fs
    uint64_t duration = 0;   // fs
    unsigned frames = 0;     // bad-frame run
    bool lost = false;       // bad-frame run that loses the plane's packets too
    int line = 0;
};

// A packet lost with its plane at a bad-frame run marked lost
struct LostSend {
    unsigned conn = 0;
    uint32_t psn = 0;
    uint64_t loss = 0;       // fs, time of the run
    int line = 0;            // of the run
};

struct PathDead {
    unsigned path = 0;
    uint64_t start = 0, duration = 0;   // fs
    int line = 0;
};

struct WordFlip {
    uint64_t time = 0;       // fs
    bool sram = true;        // else the bank word of a cached connection
    unsigned conn = 0;
    uint32_t psn = 0;
    unsigned bit = 0;
    int line = 0;
};

struct HostAccess {
    uint64_t time = 0;       // fs
    bool write = false;
    unsigned address = 0;
    uint32_t value = 0;      // write data, or the expected read data
    bool check = false;      // read with expect
    bool range = false;      // read with within, value is the low end
    uint32_t high = 0;
    int line = 0;
};

// Level of irq_n, or the SRAM word of {conn, psn} against its injected flips, at a given time
struct PinCheck {
    uint64_t time = 0;       // fs
    bool irq = true;         // else an SRAM word
    bool level = true;       // irq_n high
    bool restored = false;   // the word before its first flip, else the word after its last flip
    unsigned conn = 0;
    uint32_t psn = 0;
    int line = 0;
};

struct Trace {
    std::string path;
    std::string first_line;
    std::vector<TraceEvent> events;          // sorted by time, file order kept within one time
    std::vector<TraceWindow> windows;
    uint64_t end = 0;                        // fs
    std::map<std::string, std::string> settings;
    std::vector<std::pair<unsigned, uint32_t>> holes;
    long parked = -1;                        // kParkedSent: every event sent for an uncached connection
    bool miss_xoff = false;
    bool overload = false;                   // the trace overloads a bank on purpose
    std::vector<std::string> blocks;         // one summary line per gen block
    std::vector<PathDead> dead_paths;
    std::vector<LostSend> lost_sends;        // in trace order
    std::vector<WordFlip> flips;
    std::vector<HostAccess> host;
    std::vector<PinCheck> checks;            // sorted by time
    long requests = -1;                      // expect requests <count>; expect norequests gives 0
    bool park_xoff = false;                  // expect parkxoff
    bool park_age = false;                   // expect parkage
    long evictions = -1;                     // expect evictions <min>
    uint64_t eviction_bound = 0;             // fs, expect evictions <min> within <ns>, 0 for none
    std::vector<std::pair<unsigned, uint64_t>> sram_reads;   // expect sramreads <conn> <max>
    std::vector<std::pair<unsigned, uint32_t>> edges;   // expect edge <conn> <psn>
    bool no_resends = false;                 // expect noresends
    bool served = false;                     // expect served
    std::map<unsigned, std::pair<double, double>> ack_delay;   // ns, per connection of a gen block
};

bool read_trace(const std::string& path, Trace* trace, std::string* error);

}  // namespace tb
