#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "trace_reader.h"

namespace tb {

enum PinEventKind { PIN_RESET_N, PIN_UNLOCK_CORE, PIN_UNLOCK_LEFT, PIN_UNLOCK_RIGHT };

// RESET_N held low, or one PLL's LOCK held low, for a time.
struct PinEvent {
    PinEventKind kind = PIN_RESET_N;
    uint64_t start = 0;      // fs after the end of the start-up
    uint64_t duration = 0;   // fs
    int line = 0;
};

const char* pin_event_name(PinEventKind kind);

// Reads a trace with the board-level directives, which the shared reader does not know:
//   at <ns> resetn <duration_ns>
//   at <ns> pllunlock core|left|right <duration_ns>
bool read_trace_with_pins(const std::string& path, Trace* trace, std::vector<PinEvent>* pins, std::string* error);

}  // namespace tb
