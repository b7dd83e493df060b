// Top-level test cases

#include "case.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

#include "aligner.hpp"
#include "codec8b10b.hpp"

namespace readout {

bool load_case(const std::string& path, CaseDef& def, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    def = CaseDef();
    size_t slash = path.find_last_of('/');
    def.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    if (def.name.size() > 5 && def.name.substr(def.name.size() - 5) == ".case")
        def.name = def.name.substr(0, def.name.size() - 5);

    std::string line;
    int number = 0;
    bool traffic_to_set = false;
    bool traffic_from_set = false;
    auto fail = [&](const std::string& text) {
        error = path + ":" + std::to_string(number) + ": " + text;
        return false;
    };
    while (std::getline(in, line)) {
        ++number;
        if (line.empty()) continue;
        if (line[0] == '#') {
            std::string text = line.substr(1);
            if (!text.empty() && text[0] == ' ') text = text.substr(1);
            def.description.push_back(text);
            continue;
        }
        std::istringstream words(line);
        std::string key;
        words >> key;
        bool ok = true;
        if (key == "bx") {
            ok = bool(words >> def.end_bx);
        } else if (key == "seed") {
            ok = bool(words >> def.seed);
        } else if (key == "rate") {
            ok = bool(words >> def.rate);
        } else if (key == "traffic") {
            if (traffic_from_set) {
                std::pair<int64_t, int64_t> window;
                ok = bool(words >> window.first >> window.second);
                def.more_traffic.push_back(window);
            } else {
                ok = bool(words >> def.traffic_from >> def.traffic_to);
                traffic_from_set = traffic_to_set = ok;
            }
        } else if (key == "ee_interval") {
            ok = bool(words >> def.ee_interval_bx) && def.ee_interval_bx > 0;
        } else if (key == "ee_every") {
            ok = bool(words >> def.ee_every_bx) && def.ee_every_bx > 0;
        } else if (key == "one_cluster_per_sp") {
            def.one_per_sp = true;
        } else if (key == "bx_reset") {
            int64_t bx;
            while (words >> bx) def.bx_resets.push_back(bx);
            ok = !def.bx_resets.empty();
        } else if (key == "fast_command") {
            CaseCommand command;
            std::string parity;
            ok = bool(words >> command.bx >> command.code);
            if (ok && (words >> parity)) command.bad_parity = parity == "bad_parity";
            def.commands.push_back(command);
        } else if (key == "fast_command_error") {
            int64_t bx;
            while (words >> bx) def.line_errors.push_back(bx);
            ok = !def.line_errors.empty();
        } else if (key == "skew_ns") {
            for (int& skew : def.skew_ns) ok = ok && bool(words >> skew);
        } else if (key == "drift_ppm") {
            for (double& drift : def.drift_ppm) ok = ok && bool(words >> drift);
        } else if (key == "flip") {
            std::string value;
            ok = bool(words >> value);
            if (ok) def.flip = uint8_t(std::stoul(value, nullptr, 16));
        } else if (key == "register") {
            std::string name;
            int value = 0;
            ok = bool(words >> name >> value);
            if (name == "STALL_LIMIT") def.stall_limit = value;
            else if (name == "INSERT_LIMIT") def.insert_limit = value;
            else if (name == "DEADLINE") def.deadline = value;
            else if (name == "FLYWHEEL") {
                def.flywheel = value;
                ok = value == 0 || value == 1;
            }
            else ok = false;
        } else if (key == "fault") {
            Fault fault;
            std::string kind;
            double time_ns = 0, duration_ns = 0;
            ok = bool(words >> kind >> fault.link >> fault.lane >> time_ns) && parse_fault_kind(kind, fault.kind);
            words >> duration_ns;
            fault.time = Time(std::llround(time_ns * FS_PER_NS));
            fault.duration = Time(std::llround(duration_ns * FS_PER_NS));
            def.faults.push_back(fault);
        } else if (key == "reset") {
            ResetWindow reset;
            double assert_ns = 0, release_ns = 0;
            ok = bool(words >> reset.domain >> assert_ns >> release_ns);
            reset.assert_time = Time(std::llround(assert_ns * FS_PER_NS));
            reset.release_time = Time(std::llround(release_ns * FS_PER_NS));
            def.resets.push_back(reset);
        } else if (key == "stall") {
            CaseStall stall;
            ok = bool(words >> stall.link >> stall.from_bx >> stall.to_bx);
            def.stalls.push_back(stall);
        } else if (key == "late_sp" || key == "empty_sp") {
            std::pair<int, int64_t> sp;
            ok = bool(words >> sp.first >> sp.second) && sp.first >= 0 && sp.first < LINKS;
            (key == "late_sp" ? def.late_sps : def.empty_sps).push_back(sp);
        } else if (key == "track" || key == "across") {
            CaseSpecial special;
            special.kind = key == "track" ? SpecialKind::Track : SpecialKind::Across;
            ok = bool(words >> special.chip >> special.bx);
            def.specials.push_back(special);
        } else if (key == "band") {
            CaseSpecial special;
            special.kind = SpecialKind::Band;
            ok = bool(words >> special.chip >> special.bx >> special.value) && special.value >= 0 &&
                 special.value < SP_PIXEL_COLUMNS * SP_PIXEL_ROWS;
            def.specials.push_back(special);
        } else if (key == "isolated_hitmaps") {
            CaseSpecial special;
            special.kind = SpecialKind::IsolatedHitmaps;
            std::string first;
            ok = bool(words >> special.chip >> special.bx >> first);
            if (ok) special.value = int(std::stoul(first, nullptr, 16));
            ok = ok && special.value >= 1 && special.value <= 0xFF;
            def.specials.push_back(special);
        } else if (key == "counter") {
            // casegen copies the line into the counter file, so only its form is checked here
            std::string name;
            long long value = -1;
            std::string rest;
            ok = bool(words >> name >> value) && value >= 0 && !(words >> rest);
            bool known = false;
            for (const char* counter : {"CODE_ERRORS", "DISPARITY_ERRORS", "ALIGN_ERRORS"})
                for (int l = 0; l < LINKS; ++l)
                    known = known || name == std::string(counter) + "[" + std::to_string(l) + "]";
            if (ok && !known) return fail("counter " + name + " is not one that a case may state");
        } else if (key == "expect_drops") {
            ok = bool(words >> def.expect_drops);
        } else if (key == "min_exact") {
            ok = bool(words >> def.min_exact);
        } else {
            return fail("unknown key " + key);
        }
        if (!ok) return fail("bad line: " + line);
    }
    if (def.end_bx <= 0) return fail("no bx line");
    if (def.ee_every_bx > 0 && def.ee_interval_bx > 0) return fail("ee_every and ee_interval exclude each other");
    if (!traffic_from_set) def.traffic_from = def.bx_resets.empty() ? 0 : def.bx_resets.front();
    if (!traffic_to_set) def.traffic_to = def.end_bx;
    return true;
}

namespace {

// Straight track of 32 pixels, two SP rows high over 16 SP columns
std::vector<Pixel> track_pixels() {
    std::vector<Pixel> pixels;
    for (int i = 0; i < 32; ++i) pixels.push_back({uint8_t(40 + i), uint8_t(100 + i / 4)});
    return pixels;
}

// A row of four pixels over three SP columns
std::vector<Pixel> across_pixels() {
    std::vector<Pixel> pixels;
    for (int i = 0; i < 4; ++i) pixels.push_back({uint8_t(151 + i), uint8_t(30)});
    return pixels;
}

// Two SP rows by 16 SP columns with every pixel hit, except the lowest hitmap bits of the first SP. Each SP
// touches the one before it, so the cluster's count passes 8 k - missing after k SPs, and it reaches the
// largest count that one chip's 32 SPs can give.
std::vector<Pixel> band_pixels(int missing) {
    std::vector<Pixel> pixels;
    for (int column = 0; column < 16; ++column)
        for (int row = 0; row < 2; ++row)
            for (int bit = 0; bit < SP_PIXEL_COLUMNS * SP_PIXEL_ROWS; ++bit) {
                if (column == 0 && row == 0 && bit < missing) continue;
                int c = bit / SP_PIXEL_ROWS;
                int r = bit % SP_PIXEL_ROWS;
                pixels.push_back({uint8_t(2 * (20 + column) + c), uint8_t(4 * (30 + row) + r)});
            }
    return pixels;
}

// 32 SPs two positions apart, so none has a hit neighbour, with hitmaps first, first + 1, ... skipping zero
std::vector<Pixel> isolated_pixels(int first) {
    std::vector<Pixel> pixels;
    int hitmap = first;
    for (int index = 0; index < 32; ++index) {
        int column = 10 + 2 * (index % 8);
        int row = 10 + 2 * (index / 8);
        for (int bit = 0; bit < SP_PIXEL_COLUMNS * SP_PIXEL_ROWS; ++bit)
            if (hitmap >> bit & 1)
                pixels.push_back({uint8_t(2 * column + bit / SP_PIXEL_ROWS), uint8_t(4 * row + bit % SP_PIXEL_ROWS)});
        hitmap = hitmap == 0xFF ? 1 : hitmap + 1;
    }
    return pixels;
}

// Single pixels far apart, so every SP is isolated and holds one cluster.
std::vector<Pixel> sparse_pixels(Random& random, int count) {
    std::vector<Pixel> pixels;
    std::set<std::pair<int, int>> used;
    int tries = 0;
    while (int(pixels.size()) < count && tries++ < 1000) {
        int column = random.below(SP_COLUMNS);
        int row = random.below(SP_ROWS);
        bool clear = true;
        for (int dc = -1; dc <= 1; ++dc)
            for (int dr = -1; dr <= 1; ++dr)
                if (used.count({column + dc, row + dr})) clear = false;
        if (!clear) continue;
        used.insert({column, row});
        pixels.push_back({uint8_t(2 * column + random.below(2)), uint8_t(4 * row + random.below(4))});
    }
    return pixels;
}

void put_symbol(std::vector<uint16_t>& lane, uint8_t byte, bool k, bool& disparity) {
    lane.push_back(encode_symbol(byte, k, disparity));
}

}  // namespace

Stimulus build_stimulus(const CaseDef& def, const GeneratorConfig& base, std::vector<Event>* events_out,
                        std::array<std::vector<LinkWord>, LINKS>* words_out) {
    Stimulus stimulus;
    stimulus.comments.push_back("case " + def.name + ", written by casegen from tests/cases/top/" + def.name + ".case");
    for (const std::string& line : def.description) stimulus.comments.push_back(line);
    stimulus.end = def.end_bx * BX_FS;
    stimulus.bx_origin = 0;
    stimulus.flip = def.flip;
    stimulus.stall_limit = def.stall_limit;
    stimulus.insert_limit = def.insert_limit;
    stimulus.deadline = def.deadline;
    stimulus.flywheel = def.flywheel;
    stimulus.resets = def.resets;

    // Generate the events, with the front ends running past the end of the case
    GeneratorConfig config = base;
    config.seed = def.seed;
    config.flip_mask = def.flip;
    for (int l = 0; l < LINKS; ++l) config.link_skew_ns[size_t(l)] = def.skew_ns[size_t(l)];
    for (double& mean : config.cluster_mean) mean *= def.rate;
    if (def.ee_interval_bx > 0) config.ee_interval_bx = def.ee_interval_bx;
    config.ee_every_bx = def.ee_every_bx;
    int64_t total_bx = def.end_bx + 400;
    config.events = int(total_bx);
    Generator generator(config);
    Random random(def.seed * 7919 + 17);
    std::vector<Event> events(static_cast<size_t>(total_bx));
    for (int64_t bx = 0; bx < total_bx; ++bx) {
        Event& event = events[size_t(bx)];
        bool busy = bx >= def.traffic_from && bx < def.traffic_to;
        for (const auto& window : def.more_traffic) busy = busy || (bx >= window.first && bx < window.second);
        if (busy) {
            if (def.one_per_sp) {
                for (int chip = 0; chip < CHIPS; ++chip) {
                    double mean = config.sp_rate_board / LINKS * config.chip_share[size_t(chip % CHIPS_PER_LINK)];
                    int count = random.poisson(mean * def.rate);
                    event.chips[size_t(chip)].pixels = sparse_pixels(random, count);
                    event.chips[size_t(chip)].sps = pixels_to_sps(event.chips[size_t(chip)].pixels, chip);
                }
            } else {
                event = generator.next();
            }
        }
        event.bx = bx;
    }
    for (const CaseSpecial& special : def.specials) {
        if (special.bx < 0 || special.bx >= total_bx) continue;
        ChipEvent& chip = events[size_t(special.bx)].chips[size_t(special.chip)];
        if (special.kind == SpecialKind::Band || special.kind == SpecialKind::IsolatedHitmaps) {
            chip.pixels = special.kind == SpecialKind::Band ? band_pixels(special.value) : isolated_pixels(special.value);
            chip.sps = pixels_to_sps(chip.pixels, special.chip);
            continue;
        }
        std::vector<Pixel> extra = special.kind == SpecialKind::Track ? track_pixels() : across_pixels();
        std::set<std::pair<int, int>> seen;
        for (const Pixel& pixel : chip.pixels) seen.insert({pixel.column, pixel.row});
        for (const Pixel& pixel : extra)
            if (seen.insert({pixel.column, pixel.row}).second) chip.pixels.push_back(pixel);
        chip.sps = pixels_to_sps(chip.pixels, special.chip);
    }

    LinkStreams streams = build_link_streams(events, config, def.bx_resets);

    // Send the SPs of a band in column order within the slots that they take, as a front end that reads its
    // columns in turn would, so that each SP touches the ones before it. The order is that of the chip's own
    // columns, which the image sees after it mirrors a flipped chip back.
    for (const CaseSpecial& special : def.specials) {
        if (special.kind != SpecialKind::Band) continue;
        bool flipped = (def.flip >> special.chip) & 1;
        std::vector<LinkWord*> band_words;
        for (LinkWord& word : streams.words[size_t(special.chip / CHIPS_PER_LINK)])
            if (word.kind == WordKind::Sp && word.bx == special.bx &&
                unpack_sp_word(word.data).chip == special.chip % CHIPS_PER_LINK)
                band_words.push_back(&word);
        std::vector<uint32_t> data;
        for (const LinkWord* word : band_words) data.push_back(word->data);
        std::sort(data.begin(), data.end(), [flipped](uint32_t a, uint32_t b) {
            SpWord first = unpack_sp_word(a);
            SpWord second = unpack_sp_word(b);
            if (flipped) {
                first.column = mirror_column(first.column);
                second.column = mirror_column(second.column);
            }
            return std::make_pair(first.column, first.row) < std::make_pair(second.column, second.row);
        });
        for (size_t i = 0; i < band_words.size(); ++i) band_words[i]->data = data[i];
    }
    if (events_out) *events_out = events;

    // Fast-command bits, with each BX reset frame ending the BX before its reset
    stimulus.fast_commands.assign(size_t(def.end_bx), 0);
    std::vector<CaseCommand> commands = def.commands;
    for (int64_t reset : def.bx_resets) commands.push_back({reset - FC_FRAME_BITS, FC_BX_RESET, false});
    for (const CaseCommand& command : commands) {
        std::vector<uint8_t> frame = fast_command_frame(command.code);
        if (command.bad_parity) frame.back() ^= 1;
        for (size_t i = 0; i < frame.size(); ++i)
            if (command.bx >= 0 && command.bx + int64_t(i) < def.end_bx)
                stimulus.fast_commands[size_t(command.bx) + i] = frame[i];
    }

    // Invert single line bits on the board's line only, so the front ends still see every command
    for (int64_t bx : def.line_errors)
        if (bx >= 0 && bx < def.end_bx) stimulus.fast_commands[size_t(bx)] ^= 1;

    // Lane symbols from the word slots, idle after the stream ends
    for (int l = 0; l < LINKS; ++l) {
        std::vector<LinkWord> words = streams.words[size_t(l)];
        for (const CaseStall& stall : def.stalls) {
            if (stall.link != l) continue;
            for (LinkWord& word : words) {
                int64_t bx = (word.arrival - config.link_skew_bit_times(l)) / BIT_TIMES_PER_BX;
                if (word.kind == WordKind::Ee && bx >= stall.from_bx && bx < stall.to_bx) word.kind = WordKind::Idle;
            }
        }

        // Clear the hitmap of the first SP of each listed BX
        for (const auto& empty : def.empty_sps) {
            if (empty.first != l) continue;
            size_t at = 0;
            while (at < words.size() && !(words[at].kind == WordKind::Sp && words[at].bx == empty.second)) ++at;
            if (at >= words.size())
                throw std::runtime_error("empty_sp " + std::to_string(l) + " " + std::to_string(empty.second) +
                                         ": the link sends no SP of that BX");
            words[at].data &= ~uint32_t(0x1FE);
        }

        // Move the first SP of each listed BX to the first idle slot after the EE that covers its BX
        for (const auto& late : def.late_sps) {
            if (late.first != l) continue;
            size_t from = 0;
            while (from < words.size() && !(words[from].kind == WordKind::Sp && words[from].bx == late.second)) ++from;
            size_t cover = from;
            while (cover < words.size() && !(words[cover].kind == WordKind::Ee && words[cover].bx >= late.second)) ++cover;
            size_t to = cover;
            while (to < words.size() && words[to].kind != WordKind::Idle) ++to;
            std::string name = "late_sp " + std::to_string(l) + " " + std::to_string(late.second);
            if (from >= words.size()) throw std::runtime_error(name + ": the link sends no SP of that BX");
            if (to >= words.size() || words[to].arrival - words[cover].arrival > 64 * BIT_TIMES_PER_BX)
                throw std::runtime_error(name + ": no idle slot within 64 BX after the EE that covers it");
            words[to].kind = WordKind::Sp;
            words[to].data = words[from].data;
            words[to].bx = words[from].bx;
            words[from].kind = WordKind::Idle;
        }
        if (words_out) (*words_out)[size_t(l)] = words;

        LaneSegment segment;
        double scale = 1.0 + def.drift_ppm[size_t(l)] * 1e-6;
        segment.bit_period = Time(std::llround(double(NOMINAL_BIT_FS) * scale));
        segment.start = Time(def.skew_ns[size_t(l)]) * FS_PER_NS;
        std::array<bool, RX_LANES> disparity{};
        for (int64_t period = 0; segment.symbol_start(period * RX_PERIOD_SYMBOLS) < stimulus.end; ++period) {
            for (int lane = 0; lane < RX_LANES; ++lane)
                put_symbol(segment.lanes[size_t(lane)], SYM_ALIGN, true, disparity[size_t(lane)]);
            for (int k = 0; k < RX_WORDS_PER_LANE_PERIOD; ++k) {
                for (int lane = 0; lane < RX_LANES; ++lane) {
                    size_t slot = size_t(period * RX_PERIOD_WORDS + RX_LANES * k + lane);
                    auto& out = segment.lanes[size_t(lane)];
                    bool& rd = disparity[size_t(lane)];
                    const LinkWord* word = slot < words.size() ? &words[slot] : nullptr;
                    if (!word || word->kind == WordKind::Idle) {
                        for (int i = 0; i < 4; ++i) put_symbol(out, SYM_IDLE, true, rd);
                    } else if (word->kind == WordKind::Ee) {
                        put_symbol(out, SYM_EE, true, rd);
                        for (int shift = 16; shift >= 0; shift -= 8) put_symbol(out, uint8_t(word->data >> shift), false, rd);
                    } else {
                        for (int shift = 24; shift >= 0; shift -= 8) put_symbol(out, uint8_t(word->data >> shift), false, rd);
                    }
                }
            }
        }
        stimulus.links[size_t(l)].segments.push_back(segment);
    }

    // Apply the symbol faults
    for (const Fault& fault : def.faults) {
        Fault applied = fault;
        Time at = apply_fault(stimulus.links[size_t(fault.link)], fault);
        if (at >= 0) applied.time = at;
        stimulus.faults.push_back(applied);
    }
    return stimulus;
}

}  // namespace readout
