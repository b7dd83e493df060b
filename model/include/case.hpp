// Top-level test cases
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "generator.hpp"
#include "system.hpp"

namespace readout {

struct CaseStall {
    int link = 0;
    int64_t from_bx = 0;
    int64_t to_bx = 0;
};

struct CaseCommand {
    int64_t bx = 0;  // first bit of the frame
    int code = 0;
    bool bad_parity = false;
};

enum class SpecialKind : uint8_t { Track, Across, Band, IsolatedHitmaps };

// Track and Across add pixels to the chip's event, Band and IsolatedHitmaps replace them.
struct CaseSpecial {
    SpecialKind kind = SpecialKind::Track;
    int chip = 0;
    int64_t bx = 0;
    int value = 0;  // pixels left out of the band's first SP, or the first hitmap of the isolated SPs
};

struct CaseDef {
    std::string name;
    std::vector<std::string> description;
    int64_t end_bx = 0;
    int64_t traffic_from = 0;
    int64_t traffic_to = 0;
    std::vector<std::pair<int64_t, int64_t>> more_traffic;  // further windows from repeated traffic lines
    uint64_t seed = 1;
    double rate = 1.0;
    bool one_per_sp = false;
    std::vector<int64_t> bx_resets;
    std::vector<CaseCommand> commands;
    std::array<int, LINKS> skew_ns{{0, 800, 1600, 2400}};
    std::array<double, LINKS> drift_ppm{};
    uint8_t flip = 0;
    int stall_limit = STALL_BX;
    int insert_limit = DEFAULT_INSERT_LIMIT;
    int deadline = DEFAULT_DEADLINE;
    int ee_interval_bx = 0;  // the generator's own interval when 0
    int ee_every_bx = 0;
    int flywheel = 1;
    std::vector<int64_t> line_errors;  // BX whose fast-command bit reaches the board inverted
    std::vector<Fault> faults;
    std::vector<ResetWindow> resets;
    std::vector<CaseStall> stalls;
    std::vector<std::pair<int, int64_t>> late_sps;  // link and BX of an SP sent after the EE that covers it
    std::vector<std::pair<int, int64_t>> empty_sps;  // link and BX of an SP sent with a zero hitmap
    std::vector<CaseSpecial> specials;
    int expect_drops = -1;
    int min_exact = 0;
};

bool load_case(const std::string& path, CaseDef& def, std::string& error);

// Builds the pin stimulus of a case from the generated events of the base configuration. Throws
// std::runtime_error when a listed change finds nothing to change.
Stimulus build_stimulus(const CaseDef& def, const GeneratorConfig& base, std::vector<Event>* events_out = nullptr,
                        std::array<std::vector<LinkWord>, LINKS>* words_out = nullptr);

}  // namespace readout
