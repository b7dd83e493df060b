// Front-end link layer
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "formats.hpp"

namespace readout {

// Times at the pins are in femtoseconds.
using Time = int64_t;
constexpr Time FS_PER_NS = 1000000;
constexpr Time BX_FS = 25 * FS_PER_NS;
constexpr Time NOMINAL_BIT_FS = 1666667;
constexpr Time RX_CYCLE_FS = 4 * NOMINAL_BIT_FS;

enum class ItemKind : uint8_t { Sp, Ee, Drop, Aligned };

enum class DropCause : uint8_t { None, Code, Disparity, Alignment, Clock, Reset, Protocol, Stall, Overflow };

const char* cause_name(DropCause cause);

// A word in a link stream. On the front-end side the time is when the word is
// ready to be sent, on the core side it is when the word reaches the aligner.
struct StreamWord {
    ItemKind kind = ItemKind::Sp;
    uint32_t data = 0;
    Time time = 0;
    DropCause cause = DropCause::None;

    // Receive pipeline near a clock stop or soft reset. A word with may_lack
    // may never reach the image's aligner. A drop marker counts the words
    // after the cut that the image may still pass on.
    bool may_lack = false;
    int may_follow_sp = 0;
    int may_follow_ee = 0;
};

// A stretch of symbols during which the forwarded clock runs. Lanes may differ
// in length after a lane slip.
struct LaneSegment {
    Time start = 0;
    Time bit_period = NOMINAL_BIT_FS;
    std::array<std::vector<uint16_t>, RX_LANES> lanes;

    Time symbol_start(int64_t index) const { return start + index * BITS_PER_SYMBOL * bit_period; }
    Time symbol_end(int64_t index) const { return symbol_start(index + 1); }
};

struct LinkStimulus {
    std::vector<LaneSegment> segments;
};

// front end
struct FrontEndSp {
    SpWord word;
    int hold = 0;
};

struct FrontEndParams {
    Time skew = 0;
    int ee_interval = 32;
    int ee_delay = 16;
};

// SPs of one link by BX and chip, for BX 0 to bx_count - 1. The front end uses
// the same BXID and BX resets as the local timing unit.
std::vector<StreamWord> front_end_words(const std::vector<std::array<std::vector<FrontEndSp>, 2>>& sps,
                                      const std::vector<int>& bx_resets, const FrontEndParams& params);

// transmitter
struct TxResult {
    LaneSegment segment;
    std::vector<Time> sent;  // slot start time of every word, or -1 if never sent
};

TxResult transmit_link(const std::vector<StreamWord>& words, Time start, Time bit_period, Time end);

// Word slots only, for the rate layer. Returns the time each word's last symbol ends.
std::vector<Time> schedule_link(const std::vector<StreamWord>& words, Time start, Time bit_period);

// fault injection on a transmitted segment
enum class FaultKind : uint8_t { CodeError, DisparityError, ClockStop, LaneSlip, RxReset };

struct Fault {
    FaultKind kind = FaultKind::CodeError;
    int link = 0;
    int lane = 0;
    Time time = 0;
    Time duration = 0;
};

const char* fault_name(FaultKind kind);
bool parse_fault_kind(const std::string& name, FaultKind& kind);

// Apply a symbol fault. Returns the time of the symbol that carries it.
Time apply_fault(LinkStimulus& link, const Fault& fault);

// receiver
// The lock is the shortest figure the RTL shows. It can take 2.2 us when the
// receive clock is restarted first, which casegen tries as well.
struct RxParams {
    Time latency = 210 * FS_PER_NS;
    Time lock = 400 * FS_PER_NS;
    Time reset_hold = 1950 * FS_PER_NS;
    Time clock_detect = 370 * FS_PER_NS;
    int deskew_symbols = 8;
    // Word groups that the image may freeze in its pipeline at a clock stop,
    // or keep or lose at a soft reset (Interface document, Word counts next
    // to a join or drop)
    Time freeze_window = 25 * RX_CYCLE_FS;
    Time reset_window = 4 * RX_CYCLE_FS;
};

struct RxLog {
    Time time = 0;
    std::string text;
};

struct RxResult {
    std::vector<StreamWord> items;
    std::vector<RxLog> log;
    std::vector<RxLog> edges;
};

// Resets are pairs of assert and release times of the link's receive domain.
RxResult receive_link(const LinkStimulus& link, const std::vector<std::pair<Time, Time>>& resets,
                      Time end, const RxParams& params);

}  // namespace readout
