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
};

enum WindowKind { WIN_CLOCKSTOP, WIN_GARBLE, WIN_XOFFHOLD, WIN_RETRAIN };

struct TraceWindow {
    WindowKind kind = WIN_GARBLE;
    unsigned link = 0;
    uint64_t start = 0;      // fs
    uint64_t duration = 0;   // fs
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
};

bool read_trace(const std::string& path, Trace* trace, std::string* error);

}  // namespace tb
