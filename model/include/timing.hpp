// Timing unit and fast-command decoder
#pragma once

#include <cstdint>
#include <vector>

namespace readout {

// fast commands
constexpr int FC_BX_RESET = 0x1;
constexpr int FC_SPY_TRIGGER = 0x2;
constexpr int FC_SNAPSHOT = 0x3;
constexpr int FC_FRAME_BITS = 6;
constexpr int FC_NOTHING = -1;
constexpr int FC_BAD_PARITY = -2;

// 0 bits that must precede the first start bit after a release
constexpr int FC_QUIET_BITS = 5;

// Frame decoder, one line bit per BX
struct FastCommandDecoder {
    int position = 0;  // 0 hunting for a start bit, 1 to 4 next code bit, 5 parity bit next
    int code = 0;
    int quiet = -1;    // 0 bits in a row since the release, held at FC_QUIET_BITS

    // The code of a frame whose parity bit this is, FC_BAD_PARITY, or FC_NOTHING
    int step(uint8_t bit);
};

struct TimingUnit {
    std::vector<int64_t> bx_resets;        // sequence numbers of the BX with BXID 0, commands and flywheel
    std::vector<int64_t> flywheel_starts;  // the epoch starts that the flywheel made
    int fc_unknown = 0;
    int fc_parity = 0;
    int spy_triggers = 0;
    int snapshots = 0;

    int bxid(int64_t seq) const;
    bool epoch_start(int64_t seq) const;
    bool bx_reset_at(int64_t seq) const;
    bool flywheel_at(int64_t seq) const;
    int64_t next_reset_after(int64_t seq) const;  // -1 if none
    int64_t epoch_start_before(int64_t seq) const;
};

// One bit per BX, bit n sampled on the rising edge of BX n, starting at the release of the bx domain
TimingUnit decode_fast_commands(const std::vector<uint8_t>& bits, bool flywheel = true);
std::vector<uint8_t> fast_command_frame(int code);

}  // namespace readout
