// Timing unit and fast-command decoder

#include "timing.hpp"

#include <algorithm>

#include "formats.hpp"

namespace readout {

// The bx domain reset starts BXID at 0 on sequence number 0 without opening an epoch.
int TimingUnit::bxid(int64_t seq) const {
    int64_t start = 0;
    for (int64_t reset : bx_resets) {
        if (reset > seq) break;
        start = reset;
    }
    return int((seq - start) % ORBIT_BX);
}

// The first BX after a release of the bx domain also opens an epoch.
bool TimingUnit::epoch_start(int64_t seq) const { return seq == 0 || bx_reset_at(seq); }

bool TimingUnit::bx_reset_at(int64_t seq) const {
    return std::binary_search(bx_resets.begin(), bx_resets.end(), seq);
}

bool TimingUnit::flywheel_at(int64_t seq) const {
    return std::binary_search(flywheel_starts.begin(), flywheel_starts.end(), seq);
}

int64_t TimingUnit::next_reset_after(int64_t seq) const {
    for (int64_t reset : bx_resets)
        if (reset > seq) return reset;
    return -1;
}

// The release of the bx domain at s = 0 counts as an epoch start.
int64_t TimingUnit::epoch_start_before(int64_t seq) const {
    int64_t start = 0;
    for (int64_t reset : bx_resets) {
        if (reset >= seq) break;
        start = reset;
    }
    return start;
}

// Hunting resumes at the bit after the parity bit, whatever the frame held.
// After a release a start bit counts only once FC_QUIET_BITS 0 bits in a row
// have been seen, because a 1 inside a frame follows at most three 0 bits of
// it (the start bit is 1 and code 0x0 has parity 0). The count starts at -1
// because in the image the first bit after a release is the reset value of
// the line register.
int FastCommandDecoder::step(uint8_t bit) {
    bool was_quiet = quiet == FC_QUIET_BITS;
    if (!was_quiet) quiet = bit ? 0 : quiet + 1;
    if (position == 0) {
        if (bit && was_quiet) {
            position = 1;
            code = 0;
        }
        return FC_NOTHING;
    }
    if (position < FC_FRAME_BITS - 1) {
        code = code << 1 | (bit & 1);
        ++position;
        return FC_NOTHING;
    }
    position = 0;
    if ((__builtin_popcount(unsigned(code)) + bit) & 1) return FC_BAD_PARITY;
    return code;
}

TimingUnit decode_fast_commands(const std::vector<uint8_t>& bits, bool flywheel) {
    TimingUnit timing;
    std::vector<int64_t> commands;
    FastCommandDecoder decoder;

    // Decode the frames, each acting on the BX after its parity bit
    for (size_t n = 0; n < bits.size(); ++n) {
        int code = decoder.step(bits[n]);
        if (code == FC_NOTHING) continue;
        if (code == FC_BAD_PARITY) ++timing.fc_parity;
        else if (code == FC_BX_RESET) commands.push_back(int64_t(n) + 1);
        else if (code == FC_SPY_TRIGGER) ++timing.spy_triggers;
        else if (code == FC_SNAPSHOT) ++timing.snapshots;
        else ++timing.fc_unknown;
    }

    // Replace a lost BX reset at the wrap that ends an orbit begun by a command on a wrap.
    // Each command sets the armed flag if it lands on a wrap and clears it otherwise, and
    // every wrap clears it.
    bool armed = false;
    int bxid = 0;
    size_t next = 0;
    for (int64_t seq = 1; seq < int64_t(bits.size()); ++seq) {
        bool wrap = bxid == ORBIT_BX - 1;
        if (next < commands.size() && commands[next] == seq) {
            timing.bx_resets.push_back(seq);
            ++next;
            armed = wrap;
            bxid = 0;
        } else if (wrap) {
            if (armed && flywheel) {
                timing.bx_resets.push_back(seq);
                timing.flywheel_starts.push_back(seq);
            }
            armed = false;
            bxid = 0;
        } else {
            ++bxid;
        }
    }
    if (next < commands.size()) timing.bx_resets.push_back(commands[next]);
    return timing;
}

std::vector<uint8_t> fast_command_frame(int code) {
    std::vector<uint8_t> bits = {1};
    for (int b = 3; b >= 0; --b) bits.push_back(uint8_t((code >> b) & 1));
    bits.push_back(uint8_t(__builtin_popcount(unsigned(code)) & 1));
    return bits;
}

}  // namespace readout
