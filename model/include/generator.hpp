// Generated events and link streams
#pragma once

#include <array>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

#include "engine.hpp"

namespace readout {

struct SizeBin {
    int low = 1;
    int high = 1;
    double fraction = 0;
};

struct GeneratorConfig {
    uint64_t seed = 1;
    int events = 0;
    int orbit_bx = ORBIT_BX;
    double sp_rate_board = 4.0;
    std::array<double, CHIPS_PER_LINK> chip_share{};
    double busy_fraction = 0;
    int busy_factor = 1;
    std::vector<SizeBin> size_mix;
    int grown_max_pixels = 9;
    int track_width_min = 1;
    int track_width_max = 2;
    int hold_max_bx = 15;
    int ee_interval_bx = 64;
    int ee_every_bx = 0;  // one EE every this many BX when above 0, in place of ee_interval_bx
    std::array<int, LINKS> link_skew_ns{};
    uint8_t flip_mask = 0;
    double sps_per_cluster = 0;
    std::array<double, CHIPS_PER_LINK> cluster_mean{};

    // Every key must be present. Throws std::runtime_error on a missing key,
    // an unknown key or a line that does not parse.
    static GeneratorConfig load(const std::string& path);
    void print(std::ostream& out) const;
    int64_t link_skew_bit_times(int link) const;
};

// small, portable random source so every host draws the same events
class Random {
public:
    explicit Random(uint64_t seed);
    uint64_t next();
    double uniform();
    int below(int bound);
    int poisson(double mean);

private:
    uint64_t state_[4];
};

struct ChipEvent {
    int clusters = 0;
    std::vector<Pixel> pixels;
    std::vector<Sp> sps;
};

struct Event {
    int64_t bx = 0;
    bool busy = false;
    std::array<ChipEvent, CHIPS> chips;
};

class Generator {
public:
    explicit Generator(const GeneratorConfig& config);
    Event next();

    // Pixels of one cluster of the given size, placed at random on the chip.
    std::vector<Pixel> make_cluster(int pixels);
    int draw_size();

private:
    GeneratorConfig config_;
    Random random_;
    int64_t bx_ = 0;
};

// Sets the hitmaps and isolated flags of a chip frame in raster order.
std::vector<Sp> pixels_to_sps(const std::vector<Pixel>& pixels, int chip);

// Mean number of SPs of one generated cluster, over many clusters.
double calibrate_sps_per_cluster(const GeneratorConfig& config, int clusters);

enum class WordKind : uint8_t { Idle, Sp, Ee };

// One word slot of a front-end link. For an SP, data is the link word and bx
// its BX. For an EE, data is the 24-bit payload and bx the last BX it covers.
// Word slot n is period n / 24, lane n % 3, word (n % 24) / 3 of that lane.
// Arrival is the end of the word's last symbol at the pins, in bit times of
// 600 Mb/s counted from the start of BX 0, link skew included.
struct LinkWord {
    int64_t slot = 0;
    int64_t arrival = 0;
    WordKind kind = WordKind::Idle;
    uint32_t data = 0;
    int64_t bx = 0;
};

struct LinkReport {
    int64_t slots = 0;
    int64_t sps = 0;
    int64_t ees = 0;
    int64_t idles = 0;
    int64_t max_queue_bit_times = 0;
    int64_t max_ee_gap_bit_times = 0;
};

struct LinkStreams {
    std::array<std::vector<LinkWord>, LINKS> words;
    std::array<LinkReport, LINKS> reports;
};

// BXID and epoch parity of a BX, given the BX numbers that follow a BX reset.
uint16_t bxid_of(int64_t bx, const std::vector<int64_t>& bx_resets);
bool epoch_of(int64_t bx, const std::vector<int64_t>& bx_resets);

// Events must be consecutive from BX 0. Each BX reset value is the first BX of
// a new epoch. The streams end with the EE that covers the last event.
LinkStreams build_link_streams(const std::vector<Event>& events, const GeneratorConfig& config,
                               const std::vector<int64_t>& bx_resets);

// SPs of every event in slot order, as the aligner hands them to a slot:
// chip 0 to 7, link order within a chip, flips mirrored back, and at most
// 32 SPs of one chip (the rest are counted in discarded).
std::vector<std::vector<Sp>> slot_order(const LinkStreams& streams, const GeneratorConfig& config,
                                        int64_t events, std::vector<std::vector<Sp>>* discarded);

// Rate and load figures of the streams, with a pass line for the SP rate.
bool report_generated(std::ostream& out, const std::vector<Event>& events,
                      const LinkStreams& streams, const GeneratorConfig& config);

}  // namespace readout
