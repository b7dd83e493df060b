// Readout system model
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "aligner.hpp"
#include "encoder.hpp"
#include "link.hpp"
#include "rate.hpp"

namespace readout {

struct ResetWindow {
    std::string domain;  // bx, core, tx or rx0 to rx3
    Time assert_time = 0;
    Time release_time = 0;
};

struct Stimulus {
    Time end = 0;
    Time bx_origin = 0;
    std::vector<uint8_t> fast_commands;
    uint8_t flip = 0;
    int stall_limit = STALL_BX;
    int insert_limit = DEFAULT_INSERT_LIMIT;
    int deadline = DEFAULT_DEADLINE;
    int flywheel = 1;
    std::vector<ResetWindow> resets;
    std::vector<Fault> faults;
    std::array<LinkStimulus, LINKS> links;
    std::vector<std::string> comments;
};

bool read_stimulus(const std::string& path, Stimulus& stimulus, std::string& error);
bool write_stimulus(const std::string& path, const Stimulus& stimulus);

// Latencies of the RTL at the pins
struct SystemParams {
    RxParams rx;
    Time seq_latency = 50 * FS_PER_NS;
    // The edge clock start-up runs again after a reset of the bx, core and tx
    // domains. Its clock is the free-running oscillator, so the release can
    // fall one BX either way of this figure.
    Time system_release = 1730 * FS_PER_NS;
    // The timing unit passes the release through three reset synchronizers
    // on the bx clock before it counts, as measured on the image
    Time release_bx = 7;
    Time tail_guard = 2000 * FS_PER_NS;
    Time reset_guard = 1000 * FS_PER_NS;
    int edge_margin_bx = 8;
    EngineParams engine;
    RateParams rate;
};

enum class Check : uint8_t { Exact, Header, Unchecked };
const char* check_name(Check check);

struct EventRecord {
    int era = 0;
    AlignedEvent event;
    EventOutcome outcome;
    Check check = Check::Exact;
};

struct Era {
    Time origin = 0;
    Time start = 0;
    Time stop = 0;
    TimingUnit timing;
    AlignerResult aligned;
    RateSummary summary;
    std::array<std::array<std::vector<uint16_t>, TX_LANES>, OUT_LINKS> lanes;
    Time link_start = 0;
    std::array<int64_t, SLOTS> slot_splits{};
    bool splits_exact = true;
    int64_t truncated_low = 0;
    int64_t truncated_high = 0;
};

struct SystemResult {
    std::vector<Era> eras;
    std::vector<EventRecord> events;
    std::array<RxResult, LINKS> rx;
    std::vector<std::string> counters;
    std::vector<std::string> log;
    std::vector<std::string> edges;
};

SystemResult run_system(const Stimulus& stimulus, const SystemParams& params);
bool write_results(const std::string& dir, const SystemResult& result, std::string& error);

}  // namespace readout
