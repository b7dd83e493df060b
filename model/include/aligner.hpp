// Timing unit and event aligner
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "formats.hpp"
#include "link.hpp"
#include "timing.hpp"

namespace readout {

enum class LinkState : uint8_t { Down, Aligned, Live };

struct AlignerParams {
    Time bx_origin = 0;             // rising edge of BX 0 at the pins
    Time seq_latency = 50 * FS_PER_NS;  // from a bunch clock edge to the new count in the core
    uint8_t flip = 0;               // one bit per board chip
    int stall_bx = STALL_BX;
    int edge_margin_bx = 8;
    int fifo_edge = 448;
    int64_t last_tick = -1;         // no limit when negative
    int backstop_bx = BACKSTOP_BX;
    // The image may read a word this many BX earlier or later against its
    // local count than the model, so a word that close to a join or a stall
    // drop may count either way (Interface document, Word counts next to a
    // join or drop)
    int word_early_bx = 11;
    int word_late_bx = 4;
};

// A closing EE read while aligned holds the link until a BX reset this many BX later
constexpr int64_t CLOSING_HOLD_BX = 16;
// A receiver fault this close behind a protocol error may be counted under either cause
constexpr Time EITHER_CAUSE_FS = 1000 * FS_PER_NS;

struct AlignedEvent {
    int64_t seq = 0;
    int bxid = 0;
    bool epoch_start = false;
    uint8_t missing = 0;
    bool lost = false;
    int ftype = FTYPE_DATA;
    int64_t close_seq = 0;
    Time close_time = 0;     // core time of the close
    Time last_ee_pins = -1;  // pin time of the last EE waited for, -1 if none
    std::array<std::vector<Sp>, CHIPS> chips;
};

struct LinkDrop {
    int link = 0;
    int64_t seq = 0;
    Time time = 0;
    DropCause cause = DropCause::None;
    int64_t covered = 0;
    DropCause either = DropCause::None;  // the receiver cause that the image may count instead
};

struct AlignerCounters {
    std::array<int, LINKS> late_hits{};
    int sp_empty = 0;
    int sp_overflow = 0;
    std::array<int, LINKS> drops{};
    std::array<int, LINKS> joins{};
    std::array<int, LINKS> sp_words{};
    std::array<int, LINKS> ee_words{};
    std::array<int, LINKS> sp_words_low{};
    std::array<int, LINKS> sp_words_high{};
    std::array<int, LINKS> ee_words_low{};
    std::array<int, LINKS> ee_words_high{};
    int backstop_closes = 0;
    int max_fifo = 0;
};

struct EdgeNote {
    int64_t seq = 0;
    std::string text;
};

struct AlignerResult {
    std::vector<AlignedEvent> events;
    std::vector<LinkDrop> drops;
    std::vector<EdgeNote> edges;
    std::vector<std::string> log;
    AlignerCounters counters;
};

// Items per link are in core arrival order. Events 0 to event_count - 1 are closed.
AlignerResult align_events(const std::array<std::vector<StreamWord>, LINKS>& items, const TimingUnit& timing,
                           int64_t event_count, const AlignerParams& params, Time rx_latency);

}  // namespace readout
