#include "pin_events.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <unistd.h>

namespace tb {

const char* pin_event_name(PinEventKind kind)
{
    switch (kind) {
    case PIN_RESET_N: return "resetn";
    case PIN_UNLOCK_CORE: return "pllunlock core";
    case PIN_UNLOCK_LEFT: return "pllunlock left";
    default: return "pllunlock right";
    }
}

namespace {

bool parse_ns(const std::string& text, uint64_t* fs)
{
    if (text.empty()) return false;
    char* end = nullptr;
    double ns = strtod(text.c_str(), &end);
    if (!end || *end || !std::isfinite(ns) || ns < 0) return false;
    *fs = uint64_t(llround(ns * double(kFsPerNs)));
    return true;
}

void replace_all(std::string* text, const std::string& from, const std::string& to)
{
    for (size_t at = text->find(from); at != std::string::npos; at = text->find(from, at + to.size()))
        text->replace(at, from.size(), to);
}

}  // namespace

bool read_trace_with_pins(const std::string& path, Trace* trace, std::vector<PinEvent>* pins, std::string* error)
{
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }

    // BOARD DIRECTIVES
    // Each one is blanked in a copy, so the shared reader sees the rest with its line numbers kept.
    std::string kept, text;
    int line = 0;
    while (std::getline(in, text)) {
        line++;
        std::string body = text.substr(0, text.find('#'));
        std::istringstream stream(body);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word) words.push_back(word);
        bool board = words.size() >= 3 && words[0] == "at" && (words[2] == "resetn" || words[2] == "pllunlock");
        if (!board) {
            kept += text + "\n";
            continue;
        }
        PinEvent pin;
        pin.line = line;
        bool ok = parse_ns(words[1], &pin.start);
        if (words[2] == "resetn") {
            ok = ok && words.size() == 4 && parse_ns(words[3], &pin.duration);
        } else {
            ok = ok && words.size() == 5 && parse_ns(words[4], &pin.duration);
            if (ok && words[3] == "core") pin.kind = PIN_UNLOCK_CORE;
            else if (ok && words[3] == "left") pin.kind = PIN_UNLOCK_LEFT;
            else if (ok && words[3] == "right") pin.kind = PIN_UNLOCK_RIGHT;
            else ok = false;
        }
        if (!ok || pin.duration == 0) {
            *error = path + ":" + std::to_string(line) +
                     ": expected: at <ns> resetn <duration_ns> or at <ns> pllunlock core|left|right <duration_ns>";
            return false;
        }
        pins->push_back(pin);
        kept += "\n";
    }

    // SHARED READER
    char name[] = "/tmp/tb_trace_XXXXXX";
    int fd = mkstemp(name);
    if (fd < 0) {
        *error = "cannot write a temporary copy of " + path;
        return false;
    }
    bool written = write(fd, kept.data(), kept.size()) == ssize_t(kept.size());
    close(fd);
    bool ok = written && read_trace(name, trace, error);
    unlink(name);
    if (!written) *error = "cannot write a temporary copy of " + path;
    replace_all(error, name, path);
    trace->path = path;
    if (!ok) return false;

    for (const PinEvent& pin : *pins) {
        if (pin.start + pin.duration > trace->end) {
            *error = path + ":" + std::to_string(pin.line) + ": the " + pin_event_name(pin.kind) +
                     " directive must end before the end directive";
            return false;
        }
    }
    return true;
}

}  // namespace tb
