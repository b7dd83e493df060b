// Generated events and link streams
#include "generator.hpp"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <fstream>
#include <iomanip>
#include <map>
#include <ostream>
#include <set>
#include <sstream>
#include <stdexcept>

namespace readout {

// configuration file
namespace {

std::vector<std::string> split_words(const std::string& text) {
    std::istringstream stream(text);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word) words.push_back(word);
    return words;
}

double parse_double(const std::string& text, const std::string& key) {
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used != text.size()) throw std::runtime_error("bad number '" + text + "' for " + key);
    return value;
}

long long parse_integer(const std::string& text, const std::string& key) {
    size_t used = 0;
    long long value = 0;
    try {
        value = std::stoll(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used != text.size()) throw std::runtime_error("bad integer '" + text + "' for " + key);
    return value;
}

}  // namespace

GeneratorConfig GeneratorConfig::load(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot open " + path);

    // read key = value lines
    std::map<std::string, std::vector<std::string>> values;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        if (split_words(line).empty()) continue;
        size_t equals = line.find('=');
        std::vector<std::string> key = split_words(line.substr(0, equals));
        if (equals == std::string::npos || key.size() != 1)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": not a key = value line");
        std::vector<std::string> words = split_words(line.substr(equals + 1));
        if (words.empty()) throw std::runtime_error(path + ":" + std::to_string(number) + ": no value");
        if (!values.emplace(key[0], words).second)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": repeated key " + key[0]);
    }

    auto take = [&](const std::string& key, size_t count) {
        auto found = values.find(key);
        if (found == values.end()) throw std::runtime_error(path + ": missing key " + key);
        std::vector<std::string> words = found->second;
        if (count && words.size() != count)
            throw std::runtime_error(path + ": " + key + " needs " + std::to_string(count) + " values");
        values.erase(found);
        return words;
    };

    GeneratorConfig config;
    config.seed = uint64_t(parse_integer(take("seed", 1)[0], "seed"));
    config.events = int(parse_integer(take("events", 1)[0], "events"));
    config.orbit_bx = int(parse_integer(take("orbit_bx", 1)[0], "orbit_bx"));
    config.sp_rate_board = parse_double(take("sp_rate_board", 1)[0], "sp_rate_board");
    std::vector<std::string> share = take("chip_share", 2);
    for (int i = 0; i < CHIPS_PER_LINK; ++i) config.chip_share[i] = parse_double(share[i], "chip_share");
    config.busy_fraction = parse_double(take("busy_fraction", 1)[0], "busy_fraction");
    config.busy_factor = int(parse_integer(take("busy_factor", 1)[0], "busy_factor"));

    // size bins as low-high:fraction
    double total = 0;
    for (const std::string& word : take("size_mix", 0)) {
        size_t colon = word.find(':');
        if (colon == std::string::npos) throw std::runtime_error("bad size bin " + word);
        std::string range = word.substr(0, colon);
        size_t dash = range.find('-');
        SizeBin bin;
        bin.low = int(parse_integer(range.substr(0, dash), "size_mix"));
        bin.high = dash == std::string::npos ? bin.low : int(parse_integer(range.substr(dash + 1), "size_mix"));
        bin.fraction = parse_double(word.substr(colon + 1), "size_mix");
        if (bin.low < 1 || bin.high < bin.low) throw std::runtime_error("bad size bin " + word);
        total += bin.fraction;
        config.size_mix.push_back(bin);
    }
    if (std::fabs(total - 1.0) > 1e-9) throw std::runtime_error("size_mix fractions do not add up to 1");

    config.grown_max_pixels = int(parse_integer(take("grown_max_pixels", 1)[0], "grown_max_pixels"));
    std::vector<std::string> width = take("track_width", 2);
    config.track_width_min = int(parse_integer(width[0], "track_width"));
    config.track_width_max = int(parse_integer(width[1], "track_width"));
    config.hold_max_bx = int(parse_integer(take("hold_max_bx", 1)[0], "hold_max_bx"));
    config.ee_interval_bx = int(parse_integer(take("ee_interval_bx", 1)[0], "ee_interval_bx"));
    std::vector<std::string> skew = take("link_skew_ns", LINKS);
    for (int i = 0; i < LINKS; ++i) config.link_skew_ns[i] = int(parse_integer(skew[i], "link_skew_ns"));
    config.flip_mask = uint8_t(parse_integer(take("flip_mask", 1)[0], "flip_mask"));
    config.sps_per_cluster = parse_double(take("sps_per_cluster", 1)[0], "sps_per_cluster");
    std::vector<std::string> mean = take("cluster_mean", 2);
    for (int i = 0; i < CHIPS_PER_LINK; ++i) config.cluster_mean[i] = parse_double(mean[i], "cluster_mean");

    if (!values.empty()) throw std::runtime_error(path + ": unknown key " + values.begin()->first);
    for (int i = 0; i < LINKS; ++i)
        if ((config.link_skew_ns[i] * 3) % 5 != 0)
            throw std::runtime_error("link skew must be a whole number of 600 Mb/s bit times");
    return config;
}

void GeneratorConfig::print(std::ostream& out) const {
    out << "generator parameters\n";
    out << "  seed              " << seed << "\n";
    out << "  events            " << events << "\n";
    out << "  orbit_bx          " << orbit_bx << "\n";
    out << "  sp_rate_board     " << sp_rate_board << " SP/BX\n";
    out << "  chip_share        " << chip_share[0] << " " << chip_share[1] << "\n";
    out << "  busy              " << busy_fraction << " of events, x" << busy_factor << "\n";
    out << "  size_mix         ";
    for (const SizeBin& bin : size_mix) {
        out << " " << bin.low;
        if (bin.high != bin.low) out << "-" << bin.high;
        out << ":" << bin.fraction;
    }
    out << "\n";
    out << "  grown_max_pixels  " << grown_max_pixels << "\n";
    out << "  track_width       " << track_width_min << " " << track_width_max << "\n";
    out << "  hold_max_bx       " << hold_max_bx << "\n";
    out << "  ee_interval_bx    " << ee_interval_bx << "\n";
    out << "  link_skew_ns     ";
    for (int skew : link_skew_ns) out << " " << skew;
    out << "\n";
    out << "  flip_mask         0x" << std::hex << std::setw(2) << std::setfill('0') << int(flip_mask)
        << std::dec << std::setfill(' ') << "\n";
    out << "  sps_per_cluster   " << sps_per_cluster << "\n";
    out << "  cluster_mean      " << cluster_mean[0] << " " << cluster_mean[1] << " per chip per BX\n";
}

int64_t GeneratorConfig::link_skew_bit_times(int link) const {
    return int64_t(link_skew_ns[link]) * 3 / 5;
}

// random source, xoshiro256** seeded by splitmix64
Random::Random(uint64_t seed) {
    for (uint64_t& word : state_) {
        seed += 0x9E3779B97F4A7C15ull;
        uint64_t z = seed;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        word = z ^ (z >> 31);
    }
}

uint64_t Random::next() {
    auto rotate = [](uint64_t x, int k) { return (x << k) | (x >> (64 - k)); };
    uint64_t result = rotate(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotate(state_[3], 45);
    return result;
}

double Random::uniform() { return double(next() >> 11) * 0x1.0p-53; }

int Random::below(int bound) { return int((next() >> 32) * uint64_t(bound) >> 32); }

int Random::poisson(double mean) {
    double limit = std::exp(-mean);
    double product = uniform();
    int count = 0;
    while (product > limit) {
        product *= uniform();
        ++count;
    }
    return count;
}

// cluster shapes
Generator::Generator(const GeneratorConfig& config) : config_(config), random_(config.seed) {}

int Generator::draw_size() {
    double u = random_.uniform();
    for (const SizeBin& bin : config_.size_mix) {
        if (u < bin.fraction) return bin.low + random_.below(bin.high - bin.low + 1);
        u -= bin.fraction;
    }
    const SizeBin& last = config_.size_mix.back();
    return last.low + random_.below(last.high - last.low + 1);
}

std::vector<Pixel> Generator::make_cluster(int pixels) {
    std::vector<std::pair<int, int>> shape;

    if (pixels <= config_.grown_max_pixels) {
        // grow from a seed over 8-neighbours
        std::set<std::pair<int, int>> taken;
        shape.push_back({0, 0});
        taken.insert({0, 0});
        while (int(shape.size()) < pixels) {
            std::pair<int, int> from = shape[size_t(random_.below(int(shape.size())))];
            int direction = random_.below(8);
            if (direction >= 4) ++direction;
            std::pair<int, int> to{from.first + direction % 3 - 1, from.second + direction / 3 - 1};
            if (taken.insert(to).second) shape.push_back(to);
        }
    } else {
        // straight track at a random angle
        double angle = random_.uniform() * std::acos(-1.0);
        int width = config_.track_width_min +
                    random_.below(config_.track_width_max - config_.track_width_min + 1);
        double dx = std::cos(angle), dy = std::sin(angle);
        bool along_columns = std::fabs(dx) >= std::fabs(dy);
        double slope = along_columns ? dy / dx : dx / dy;
        for (int step = 0; int(shape.size()) < pixels; ++step) {
            int across = int(std::lround(step * slope));
            for (int layer = 0; layer < width && int(shape.size()) < pixels; ++layer) {
                if (along_columns)
                    shape.push_back({step, across + layer});
                else
                    shape.push_back({across + layer, step});
            }
        }
    }

    // place the shape on the chip
    int min_column = 1 << 20, max_column = -(1 << 20), min_row = 1 << 20, max_row = -(1 << 20);
    for (const auto& point : shape) {
        min_column = std::min(min_column, point.first);
        max_column = std::max(max_column, point.first);
        min_row = std::min(min_row, point.second);
        max_row = std::max(max_row, point.second);
    }
    int column = random_.below(PIXEL_COLUMNS - (max_column - min_column));
    int row = random_.below(PIXEL_ROWS - (max_row - min_row));
    std::vector<Pixel> placed;
    for (const auto& point : shape)
        placed.push_back(Pixel{uint8_t(column + point.first - min_column),
                               uint8_t(row + point.second - min_row)});
    return placed;
}

std::vector<Sp> pixels_to_sps(const std::vector<Pixel>& pixels, int chip) {
    // collect hitmaps by SP position
    std::map<std::pair<int, int>, uint8_t> hitmaps;
    for (const Pixel& pixel : pixels) {
        int bit = 4 * (pixel.column % SP_PIXEL_COLUMNS) + pixel.row % SP_PIXEL_ROWS;
        hitmaps[{pixel.column / SP_PIXEL_COLUMNS, pixel.row / SP_PIXEL_ROWS}] |= uint8_t(1 << bit);
    }

    // flag SPs without a hit neighbour
    std::vector<Sp> sps;
    for (const auto& entry : hitmaps) {
        Sp sp;
        sp.chip = uint8_t(chip);
        sp.column = uint8_t(entry.first.first);
        sp.row = uint8_t(entry.first.second);
        sp.hitmap = entry.second;
        sp.isolated = true;
        for (int dc = -1; dc <= 1; ++dc)
            for (int dr = -1; dr <= 1; ++dr)
                if ((dc || dr) && hitmaps.count({sp.column + dc, sp.row + dr})) sp.isolated = false;
        sps.push_back(sp);
    }
    return sps;
}

Event Generator::next() {
    Event event;
    event.bx = bx_++;
    event.busy = random_.uniform() < config_.busy_fraction;
    double factor = event.busy ? config_.busy_factor : 1.0;

    // Overlapping clusters of one chip simply merge their pixels.
    for (int chip = 0; chip < CHIPS; ++chip) {
        ChipEvent& frame = event.chips[chip];
        frame.clusters = random_.poisson(config_.cluster_mean[chip % CHIPS_PER_LINK] * factor);
        std::set<std::pair<int, int>> seen;
        for (int cluster = 0; cluster < frame.clusters; ++cluster)
            for (const Pixel& pixel : make_cluster(draw_size()))
                if (seen.insert({pixel.column, pixel.row}).second) frame.pixels.push_back(pixel);
        frame.sps = pixels_to_sps(frame.pixels, chip);
    }
    return event;
}

double calibrate_sps_per_cluster(const GeneratorConfig& config, int clusters) {
    Generator generator(config);
    int64_t sps = 0;
    for (int i = 0; i < clusters; ++i) sps += int64_t(pixels_to_sps(generator.make_cluster(generator.draw_size()), 0).size());
    return double(sps) / clusters;
}

// BXID bookkeeping
uint16_t bxid_of(int64_t bx, const std::vector<int64_t>& bx_resets) {
    int64_t start = 0;
    for (int64_t reset : bx_resets)
        if (reset <= bx) start = reset;
    return uint16_t((bx - start) % ORBIT_BX);
}

bool epoch_of(int64_t bx, const std::vector<int64_t>& bx_resets) {
    int count = 0;
    for (int64_t reset : bx_resets)
        if (reset <= bx) ++count;
    return count & 1;
}

// link streams
namespace {

struct QueueItem {
    int64_t time = 0;
    int order_class = 0;
    int64_t order = 0;
    WordKind kind = WordKind::Sp;
    uint32_t data = 0;
    int64_t bx = 0;
};

}  // namespace

LinkStreams build_link_streams(const std::vector<Event>& events, const GeneratorConfig& config,
                               const std::vector<int64_t>& bx_resets) {
    LinkStreams streams;
    Random random(config.seed ^ 0x5EED11AC0FFEEull);
    const int64_t last_bx = events.empty() ? 0 : events.back().bx;
    const int hold_span = config.hold_max_bx + 1;
    const int64_t ee_gap_limit = int64_t(BIT_TIMES_PER_BX) * config.ee_interval_bx;

    std::vector<int64_t> resets;
    for (int64_t reset : bx_resets)
        if (reset > 0 && reset <= last_bx) resets.push_back(reset);
    std::sort(resets.begin(), resets.end());

    for (int link = 0; link < LINKS; ++link) {
        std::vector<QueueItem> items;
        int64_t order = 0;

        // SPs of both chips, random order within a BX, each held 0 to 15 BX
        for (const Event& event : events) {
            std::vector<Sp> sps;
            for (int side = 0; side < CHIPS_PER_LINK; ++side) {
                std::vector<Sp> chip_sps = event.chips[CHIPS_PER_LINK * link + side].sps;
                for (int i = int(chip_sps.size()) - 1; i > 0; --i)
                    std::swap(chip_sps[size_t(i)], chip_sps[size_t(random.below(i + 1))]);
                sps.insert(sps.end(), chip_sps.begin(), chip_sps.end());
            }
            for (int i = int(sps.size()) - 1; i > 0; --i) std::swap(sps[size_t(i)], sps[size_t(random.below(i + 1))]);

            int64_t epoch_start = 0;
            for (int64_t reset : resets)
                if (reset <= event.bx) epoch_start = reset;
            uint16_t bxid = bxid_of(event.bx, bx_resets);

            for (const Sp& sp : sps) {
                QueueItem item;
                item.time = BIT_TIMES_PER_BX * (event.bx + 1 + random.below(hold_span));
                item.order = order++;
                item.kind = WordKind::Sp;
                item.bx = event.bx;
                bool flipped = (config.flip_mask >> sp.chip) & 1;
                SpWord word;
                word.chip = uint8_t(sp.chip % CHIPS_PER_LINK);
                word.bxid_low = uint16_t(bxid % 512);
                word.column = flipped ? mirror_column(sp.column) : sp.column;
                word.row = sp.row;
                word.hitmap = flipped ? mirror_hitmap(sp.hitmap) : sp.hitmap;
                word.isolated = sp.isolated;
                item.data = pack_sp_word(word);

                // SPs of a new epoch wait behind the closing EE of the old one
                int64_t closing_time = BIT_TIMES_PER_BX * (epoch_start + hold_span - 1);
                if (epoch_start > 0 && item.time <= closing_time) {
                    item.time = closing_time;
                    item.order_class = 2;
                }
                items.push_back(item);
            }
        }

        // The closing EE of an epoch queues behind the last SP of that epoch,
        // which is released at the latest 15 BX after the epoch ends.
        for (int64_t reset : resets) {
            QueueItem item;
            item.time = BIT_TIMES_PER_BX * (reset + hold_span - 1);
            item.order_class = 1;
            item.order = order++;
            item.kind = WordKind::Ee;
            item.bx = reset - 1;
            EePayload payload;
            payload.closing = true;
            payload.epoch = epoch_of(reset - 1, bx_resets);
            payload.bxid = bxid_of(reset - 1, bx_resets);
            item.data = pack_ee_payload(payload);
            items.push_back(item);
        }
        std::sort(items.begin(), items.end(), [](const QueueItem& a, const QueueItem& b) {
            if (a.time != b.time) return a.time < b.time;
            if (a.order_class != b.order_class) return a.order_class < b.order_class;
            return a.order < b.order;
        });

        // lowest BX still unsent from each queue position on
        std::vector<int64_t> unsent_bx(items.size() + 1, INT64_MAX);
        for (size_t i = items.size(); i-- > 0;)
            unsent_bx[i] = items[i].kind == WordKind::Sp ? std::min(unsent_bx[i + 1], items[i].bx) : unsent_bx[i + 1];

        // send at the link rate, three lanes of 33-symbol periods
        std::vector<LinkWord>& words = streams.words[link];
        LinkReport& report = streams.reports[link];
        const int64_t skew = config.link_skew_bit_times(link);
        auto slot_start = [](int64_t slot) {
            int64_t period = slot / RX_PERIOD_WORDS;
            int64_t lane_word = (slot % RX_PERIOD_WORDS) / RX_LANES;
            return period * RX_PERIOD_BIT_TIMES + (1 + 4 * lane_word) * BITS_PER_SYMBOL;
        };
        int64_t last_ee_start = 0;
        int64_t next_ee_due = int64_t(BIT_TIMES_PER_BX) * config.ee_every_bx;
        int64_t last_ee_arrival = -1;
        int64_t covered = -1;
        size_t next = 0;
        size_t next_reset = 0;
        int64_t idle_since = 0;
        for (int64_t slot = 0; next < items.size() || covered < last_bx; ++slot) {
            int64_t start = slot_start(slot);
            LinkWord word;
            word.slot = slot;
            word.arrival = start + 4 * BITS_PER_SYMBOL + skew;
            while (next_reset < resets.size() && covered >= resets[next_reset] - 1) ++next_reset;

            // An EE goes ahead of the queue in the last slot that keeps EEs
            // within the interval. It covers every BX that has ended and whose
            // SPs have all been sent, and never the BX of a pending closing EE.
            bool ee_due = slot_start(slot + 1) - last_ee_start > ee_gap_limit;
            int64_t ended_bx = start / BIT_TIMES_PER_BX - 1;

            // With a fixed EE period, EE k is due at the start of BX k N and
            // covers at most the BX before it. The three lanes start their
            // words together, so a short period puts several EEs in one group.
            // A due EE that would be invalid is skipped, not sent later.
            if (config.ee_every_bx > 0) {
                ee_due = start >= next_ee_due;
                ended_bx = next_ee_due / BIT_TIMES_PER_BX - 1;
            }
            int64_t cover = std::min(unsent_bx[next] - 1, ended_bx);
            cover = std::min(cover, last_bx);
            if (next_reset < resets.size()) cover = std::min(cover, resets[next_reset] - 2);
            bool closing_repeat = std::binary_search(resets.begin(), resets.end(), covered + 1);
            bool valid = cover > covered || (cover == covered && cover >= 0 && !closing_repeat);
            if (config.ee_every_bx > 0 && ee_due) next_ee_due += int64_t(BIT_TIMES_PER_BX) * config.ee_every_bx;

            if (ee_due && valid) {
                word.kind = WordKind::Ee;
                word.bx = cover;
                EePayload payload;
                payload.epoch = epoch_of(cover, bx_resets);
                payload.bxid = bxid_of(cover, bx_resets);
                word.data = pack_ee_payload(payload);
                covered = cover;
            } else if (next < items.size() && items[next].time <= start) {
                const QueueItem& item = items[next++];
                word.kind = item.kind;
                word.data = item.data;
                word.bx = item.bx;
                if (item.kind == WordKind::Sp) {
                    ++report.sps;
                    report.max_queue_bit_times = std::max(report.max_queue_bit_times, start - item.time);
                } else {
                    covered = item.bx;
                }
            } else {
                ++report.idles;
            }

            if (word.kind == WordKind::Ee) {
                ++report.ees;
                if (last_ee_arrival >= 0)
                    report.max_ee_gap_bit_times = std::max(report.max_ee_gap_bit_times, word.arrival - last_ee_arrival);
                last_ee_arrival = word.arrival;
                last_ee_start = start;
            }
            ++report.slots;
            words.push_back(word);
            if (next == items.size() && slot - idle_since > 100 * RX_PERIOD_WORDS * config.ee_interval_bx)
                throw std::runtime_error("link stream makes no progress after its last word");
            if (next < items.size()) idle_since = slot;
        }
    }
    return streams;
}

std::vector<std::vector<Sp>> slot_order(const LinkStreams& streams, const GeneratorConfig& config,
                                        int64_t events, std::vector<std::vector<Sp>>* discarded) {
    std::vector<std::array<std::vector<Sp>, CHIPS>> by_chip(static_cast<size_t>(events));
    if (discarded) discarded->assign(size_t(events), {});

    // gather each chip's SPs in link order
    for (int link = 0; link < LINKS; ++link) {
        for (const LinkWord& word : streams.words[link]) {
            if (word.kind != WordKind::Sp || word.bx < 0 || word.bx >= events) continue;
            SpWord link_word = unpack_sp_word(word.data);
            int chip = CHIPS_PER_LINK * link + link_word.chip;
            Sp sp = core_sp(link_word, link, (config.flip_mask >> chip) & 1);
            std::vector<Sp>& chip_sps = by_chip[size_t(word.bx)][size_t(chip)];
            if (int(chip_sps.size()) < SORT_SLOT_SPS)
                chip_sps.push_back(sp);
            else if (discarded)
                (*discarded)[size_t(word.bx)].push_back(sp);
        }
    }

    std::vector<std::vector<Sp>> ordered(static_cast<size_t>(events));
    for (int64_t bx = 0; bx < events; ++bx)
        for (int chip = 0; chip < CHIPS; ++chip)
            ordered[size_t(bx)].insert(ordered[size_t(bx)].end(), by_chip[size_t(bx)][size_t(chip)].begin(),
                                       by_chip[size_t(bx)][size_t(chip)].end());
    return ordered;
}

bool report_generated(std::ostream& out, const std::vector<Event>& events,
                      const LinkStreams& streams, const GeneratorConfig& config) {
    const double n = double(events.size());
    double sum = 0, square = 0;
    int64_t clusters = 0, busy = 0;
    std::array<int64_t, CHIPS> chip_sps{};
    for (const Event& event : events) {
        int64_t count = 0;
        for (int chip = 0; chip < CHIPS; ++chip) {
            count += int64_t(event.chips[chip].sps.size());
            chip_sps[chip] += int64_t(event.chips[chip].sps.size());
            clusters += event.chips[chip].clusters;
        }
        sum += double(count);
        square += double(count) * double(count);
        busy += event.busy;
    }
    double mean = sum / n;
    double error = std::sqrt((square / n - mean * mean) / n);

    out << std::fixed;
    out << "generated events\n";
    out << "  events            " << events.size() << " (" << busy << " busy)\n";
    out << "  clusters          " << clusters << " (" << std::setprecision(4) << double(clusters) / n
        << " per BX)\n";
    out << "  SP rate           " << std::setprecision(4) << mean << " +- " << error << " SP/BX, "
        << std::setprecision(2) << mean * 40.0 << " M SP/s\n";
    out << "  SP per chip/BX   ";
    for (int64_t count : chip_sps) out << " " << std::setprecision(3) << double(count) / n;
    out << "\n";

    out << "link  SP/BX   EE     load    max queue   max EE gap\n";
    for (int link = 0; link < LINKS; ++link) {
        const LinkReport& report = streams.reports[link];
        out << "  " << link << "   " << std::setprecision(3) << double(report.sps) / n << "  "
            << std::setw(5) << report.ees << "  " << std::setprecision(1)
            << 100.0 * double(report.sps + report.ees) / double(report.slots) << "%   "
            << std::setprecision(2) << std::setw(6) << double(report.max_queue_bit_times) / BIT_TIMES_PER_BX
            << " BX   " << std::setw(6) << double(report.max_ee_gap_bit_times) / BIT_TIMES_PER_BX << " BX\n";
    }

    // the rate must hold within three standard errors
    bool pass = std::fabs(mean - config.sp_rate_board) <= 3 * error;
    out << (pass ? "PASS" : "FAIL") << " SP rate " << std::setprecision(4) << mean << " against "
        << config.sp_rate_board << " +- " << 3 * error << "\n";
    out.unsetf(std::ios::floatfield);
    return pass;
}

}  // namespace readout
