#include "sram_model.h"

#include <cstdarg>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

constexpr uint64_t kFsPerPs = 1000;
constexpr uint64_t kNoTime = ~uint64_t(0);
constexpr unsigned kErrorsKept = 50;

uint64_t mix(uint64_t value)
{
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

}  // namespace

SramModel::SramModel(const SramTiming& timing, uint64_t seed) : timing_(timing), random_(seed)
{
    value_ = noise();
}

uint64_t SramModel::noise() { return random_() & kMask; }

uint64_t SramModel::background(uint32_t addr) const
{
    return background_seed_ ? mix(addr ^ (background_seed_ << 21)) & kMask : 0;
}

void SramModel::fail(uint64_t t, const char* format, ...)
{
    char text[300];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    error_count_++;
    if (errors_.size() < kErrorsKept) {
        char line[360];
        snprintf(line, sizeof line, "sram model at %.3f ns: %s", double(t) / 1e6, text);
        errors_.push_back(line);
    }
}

// DATA BUS AT OUR PINS
uint64_t SramModel::dq(uint64_t t)
{
    while (!changes_.empty() && changes_.front().t <= t) {
        value_ = changes_.front().value;
        changes_.pop_front();
    }
    return value_;
}

uint64_t SramModel::next_time() const { return changes_.empty() ? kNoTime : changes_.front().t; }

void SramModel::drive(uint64_t from, uint64_t until, uint64_t value)
{
    // Later edges schedule later windows, so the queue stays sorted when the new window replaces
    // whatever was planned from its start on.
    while (!changes_.empty() && changes_.back().t >= from) changes_.pop_back();
    changes_.push_back({from, value});
    changes_.push_back({until, noise()});
}

// STORAGE
void SramModel::flip(uint32_t addr, unsigned bit)
{
    addr &= kWords - 1;
    uint64_t word = peek(addr);
    uint64_t flipped = (word ^ (uint64_t(1) << (bit % 36))) & kMask;
    memory_[addr] = flipped;
    auto it = flipped_.find(addr);
    if (it == flipped_.end())
        flipped_[addr] = {word, flipped};
    else
        it->second.second = flipped;
    flips_++;
}

bool SramModel::flip_reference(uint32_t addr, bool restored, uint64_t* word) const
{
    auto it = flipped_.find(addr & (kWords - 1));
    if (it == flipped_.end()) return false;
    *word = restored ? it->second.first : it->second.second;
    return true;
}

// SCRUB CHECKS
void SramModel::order(uint64_t t, uint32_t addr, bool write)
{
    Order& o = order_[addr];
    if (!write) {
        o.reads++;
        o.last_write = false;
        return;
    }
    if (o.last_write && o.reads == 0 && o.reads_before_write >= 2)
        fail(t, "second write of 0x%06x with no read between, after two reads: two read-modify-writes overlap",
             addr);
    o.reads_before_write = o.reads;
    o.reads = 0;
    o.last_write = true;
    written_.push_back(addr);
}

std::vector<uint32_t> SramModel::take_writes()
{
    std::vector<uint32_t> out;
    out.swap(written_);
    return out;
}

void SramModel::schedule_flip(uint64_t t, uint32_t addr, unsigned bit) { pending_flips_.push_back({t, addr, bit}); }

bool SramModel::parse_flip(const std::string& text, uint64_t origin)
{
    char* end = nullptr;
    unsigned long addr = strtoul(text.c_str(), &end, 0);
    if (!end || *end != ':') return false;
    unsigned long bit = strtoul(end + 1, &end, 0);
    if (!end || bit > 35 || addr >= kWords) return false;
    uint64_t at = origin;
    if (*end == '@') {
        double ns = strtod(end + 1, &end);
        if (!end || *end || ns < 0) return false;
        at += uint64_t(ns * 1e6);
    } else if (*end) {
        return false;
    }
    schedule_flip(at, uint32_t(addr), unsigned(bit));
    return true;
}

uint64_t SramModel::peek(uint32_t addr) const
{
    auto it = memory_.find(addr & (kWords - 1));
    return it == memory_.end() ? background(addr & (kWords - 1)) : it->second;
}

void SramModel::poke(uint32_t addr, uint64_t word) { memory_[addr & (kWords - 1)] = word & kMask; }

// PINS
void SramModel::observe(uint64_t t, const SramPins& pins)
{
    for (size_t i = 0; i < pending_flips_.size();) {
        if (pending_flips_[i].t <= t) {
            flip(pending_flips_[i].addr, pending_flips_[i].bit);
            pending_flips_.erase(pending_flips_.begin() + long(i));
        } else {
            i++;
        }
    }
    if (!started_) {
        last_ = pins;
        started_ = true;
        return;
    }

    bool control_change = pins.ce_n != last_.ce_n || pins.we_n != last_.we_n || pins.adv_ld_n != last_.adv_ld_n ||
                          pins.cen_n != last_.cen_n || pins.zz != last_.zz;
    bool address_change = pins.addr != last_.addr || pins.bw_n != last_.bw_n;
    bool data_change = ((pins.dq_drive ^ last_.dq_drive) & kMask) != 0 ||
                       ((pins.dq_out ^ last_.dq_out) & pins.dq_drive & kMask) != 0;

    // The edge sees the values set up before it. A change in the same instant is a hold
    // violation of that edge, found below.
    if (pins.k && !last_.k) rising_edge(t, pins);

    uint64_t hold_window = (timing_.hold + timing_.skew) * kFsPerPs;
    if (control_change) {
        if (edges_ && t - last_edge_ < hold_window)
            fail(t, "control changed %.3f ns after the sram_k edge, hold needs %.3f ns",
                 double(t - last_edge_) / 1e6, double(hold_window) / 1e6);
        control_changed_ = t;
        control_seen_ = true;
    }
    if (address_change) {
        if (edges_ && last_edge_selected_ && t - last_edge_ < hold_window)
            fail(t, "address changed %.3f ns after the sram_k edge, hold needs %.3f ns",
                 double(t - last_edge_) / 1e6, double(hold_window) / 1e6);
        address_changed_ = t;
        address_seen_ = true;
    }
    if (data_change) {
        if (data_hold_open_ && t - data_sampled_ < hold_window)
            fail(t, "write data changed %.3f ns after the sram_k edge, hold needs %.3f ns",
                 double(t - data_sampled_) / 1e6, double(hold_window) / 1e6);
        data_hold_open_ = false;
        data_changed_ = t;
        data_seen_ = true;
    }

    // Contention, compared at the SRAM pins with our drivers widened by the skew
    bool driving = (pins.dq_drive & kMask) != 0;
    uint64_t skew = timing_.skew * kFsPerPs;
    if (driving && !we_drive_) {
        we_drive_ = true;
        our_drive_from_ = t;
        if (sram_drives_ && t - skew < sram_drive_until_ && sram_drive_from_ < kNoTime)
            fail(t, "bus contention: we drive from %.3f ns, the SRAM releases at %.3f ns",
                 double(t - skew) / 1e6, double(sram_drive_until_) / 1e6);
    } else if (!driving && we_drive_) {
        we_drive_ = false;
        we_drove_ = true;
        our_drive_until_ = t;
    }
    last_ = pins;
}

void SramModel::rising_edge(uint64_t t, const SramPins& pins)
{
    uint64_t period = edges_ ? t - last_edge_ : 8000 * kFsPerPs;
    uint64_t setup_window = (timing_.setup + timing_.skew) * kFsPerPs;
    uint64_t skew = timing_.skew * kFsPerPs;
    edges_++;

    if (control_seen_ && t - control_changed_ < setup_window)
        fail(t, "control set up %.3f ns before the sram_k edge, setup needs %.3f ns",
             double(t - control_changed_) / 1e6, double(setup_window) / 1e6);
    if (pins.cen_n) fail(t, "sram_cen_n high, the clock must stay enabled");
    if (pins.zz) fail(t, "sram_zz high, the SRAM must not sleep");

    bool select = !pins.ce_n;
    if (select) {
        if (pins.adv_ld_n) fail(t, "sram_adv_ld_n high in a selected cycle, bursts are not used");
        if (address_seen_ && t - address_changed_ < setup_window)
            fail(t, "address set up %.3f ns before the sram_k edge, setup needs %.3f ns",
                 double(t - address_changed_) / 1e6, double(setup_window) / 1e6);
        Command command{!pins.we_n, pins.addr & (kWords - 1), edges_};
        if (!command.write)
            for (const Command& queued : pipeline_)
                if (queued.write && queued.addr == command.addr)
                    fail(t, "read of 0x%06x while its write data is still to come", command.addr);
        pipeline_.push_back(command);
        if (log_accesses_) accesses_.push_back({t, command.addr, command.write});
        if (!command.write) table_reads_[command.addr >> 11]++;
    }
    last_edge_selected_ = select;

    // Data slots of the commands two edges back
    while (!pipeline_.empty() && pipeline_.front().edge + 2 <= edges_) {
        Command command = pipeline_.front();
        pipeline_.pop_front();
        if (command.write) {
            uint64_t word;
            if ((pins.dq_drive & kMask) != kMask) {
                fail(t, "write of 0x%06x with the data bus not driven", command.addr);
                word = noise();
            } else {
                if (data_seen_ && t - data_changed_ < setup_window)
                    fail(t, "write data set up %.3f ns before the sram_k edge, setup needs %.3f ns",
                         double(t - data_changed_) / 1e6, double(setup_window) / 1e6);
                word = pins.dq_out & kMask;
            }
            uint64_t old = peek(command.addr), merged = old;
            for (unsigned lane = 0; lane < 4; lane++) {
                uint64_t lane_mask = uint64_t(0x1FF) << (9 * lane);
                if (!((pins.bw_n >> lane) & 1)) merged = (merged & ~lane_mask) | (word & lane_mask);
            }
            memory_[command.addr] = merged;
            if (watch_order_) order(t, command.addr, true);
            writes_++;
            data_sampled_ = t;
            data_hold_open_ = true;
        } else {
            if (watch_order_) order(t, command.addr, false);
            reads_++;
            uint64_t word;
            if (memory_.count(command.addr)) {
                word = memory_[command.addr];
            } else {
                unwritten_reads_++;
                word = background(command.addr);
            }
            if (pins.oe_n) {
                fail(t, "sram_oe_n high at the data edge of the read of 0x%06x", command.addr);
                word = noise();
            }
            // Valid at our register from the latest data at this edge to the earliest change
            // after the next one, less our register's setup and hold.
            uint64_t valid_from = t + (timing_.loop_max + timing_.data_valid + timing_.capture_setup) * kFsPerPs;
            uint64_t valid_until = t + period + (timing_.loop_min + timing_.data_hold) * kFsPerPs -
                                   timing_.capture_hold * kFsPerPs;
            drive(valid_from, valid_until, word);

            uint64_t on = t + timing_.turn_on * kFsPerPs;
            if (!sram_drives_ || sram_drive_until_ < on) sram_drive_from_ = on;
            sram_drive_until_ = t + period + timing_.turn_off * kFsPerPs;
            sram_drives_ = true;
            if ((we_drive_ && our_drive_from_ - skew < sram_drive_until_) ||
                (!we_drive_ && we_drove_ && our_drive_until_ + skew > sram_drive_from_))
                fail(t, "bus contention: the SRAM drives from %.3f ns while we drive", double(sram_drive_from_) / 1e6);
        }
    }
    last_edge_ = t;
}

}  // namespace tb
