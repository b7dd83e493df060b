// Fast-command decoder and flywheel tests

#include <array>
#include <cstdio>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "formats.hpp"
#include "timing.hpp"

using namespace readout;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const std::string& name) {
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s\n", name.c_str());
    }
}

static bool is_command(int code) { return code == FC_BX_RESET || code == FC_SPY_TRIGGER || code == FC_SNAPSHOT; }

// Commands of 0x1 to 0x3 that the decoder takes, as (BX they act on, code)
static std::set<std::pair<int, int>> decoded_commands(const std::vector<uint8_t>& bits) {
    std::set<std::pair<int, int>> commands;
    FastCommandDecoder decoder;
    for (size_t n = 0; n < bits.size(); ++n) {
        int code = decoder.step(bits[n]);
        if (is_command(code)) commands.insert({int(n) + 1, code});
    }
    return commands;
}

static std::string bit_text(const std::vector<uint8_t>& bits) {
    std::string text;
    for (uint8_t bit : bits) text += char('0' + bit);
    return text;
}

// Line with BX resets whose frames end the BX before each listed reset
static std::vector<uint8_t> reset_line(const std::vector<int64_t>& resets, int64_t length) {
    std::vector<uint8_t> bits(size_t(length), 0);
    std::vector<uint8_t> frame = fast_command_frame(FC_BX_RESET);
    for (int64_t reset : resets)
        for (int i = 0; i < FC_FRAME_BITS; ++i) bits[size_t(reset - FC_FRAME_BITS + i)] = frame[size_t(i)];
    return bits;
}

static void test_frames() {
    std::printf("frames of every code\n");
    for (int code = 0; code < 16; ++code) {
        std::vector<uint8_t> bits(FC_QUIET_BITS + 1, 0);
        for (uint8_t bit : fast_command_frame(code)) bits.push_back(bit);
        bits.push_back(0);
        FastCommandDecoder decoder;
        int result = FC_NOTHING;
        size_t at = 0;
        for (size_t n = 0; n < bits.size(); ++n) {
            int step = decoder.step(bits[n]);
            if (step != FC_NOTHING) {
                result = step;
                at = n;
            }
        }
        check(result == code && at == 11, "code " + std::to_string(code) + " decoded on its parity bit");

        bits[11] ^= 1;
        TimingUnit timing = decode_fast_commands(bits);
        check(timing.fc_parity == 1 && timing.bx_resets.empty(), "code " + std::to_string(code) + " with bad parity");
    }
}

// Every sequence of up to three frames of codes 0x1 to 0x3, 0 to 6 idle bits between frames and 6 on each side, with
// every single bit inverted: no command that was not sent and no command on another BX.
static void test_single_errors_in_windows() {
    std::printf("single bit errors, every window of up to three frames\n");
    constexpr int PAD = 6;
    constexpr int MAX_GAP = 6;
    int windows = 0;
    int trials = 0;
    int losses = 0;
    int violations = 0;
    int clean_errors = 0;
    for (int frames = 0; frames <= 3; ++frames) {
        int code_choices = 1;
        int gap_choices = 1;
        for (int f = 0; f < frames; ++f) code_choices *= 3;
        for (int f = 1; f < frames; ++f) gap_choices *= MAX_GAP + 1;
        for (int codes = 0; codes < code_choices; ++codes) {
            for (int gaps = 0; gaps < gap_choices; ++gaps) {
                std::vector<uint8_t> bits(PAD, 0);
                std::set<std::pair<int, int>> sent;
                int code_digits = codes;
                int gap_digits = gaps;
                for (int f = 0; f < frames; ++f) {
                    if (f > 0) {
                        bits.insert(bits.end(), size_t(gap_digits % (MAX_GAP + 1)), 0);
                        gap_digits /= MAX_GAP + 1;
                    }
                    int code = 1 + code_digits % 3;
                    code_digits /= 3;
                    for (uint8_t bit : fast_command_frame(code)) bits.push_back(bit);
                    sent.insert({int(bits.size()), code});
                }
                bits.insert(bits.end(), PAD, 0);
                ++windows;

                if (decoded_commands(bits) != sent) ++clean_errors;
                for (size_t flip = 0; flip < bits.size(); ++flip) {
                    std::vector<uint8_t> received = bits;
                    received[flip] ^= 1;
                    ++trials;
                    std::set<std::pair<int, int>> got = decoded_commands(received);
                    bool bad = false;
                    for (const auto& command : got)
                        if (!sent.count(command)) bad = true;
                    if (got.size() < sent.size()) ++losses;
                    if (bad && violations++ < 4)
                        std::printf("  sent %s, bit %zu inverted, a command appears or moves\n", bit_text(bits).c_str(),
                                    flip);
                }
            }
        }
    }
    std::printf("  %d windows, %d single-bit errors, %d lose a command\n", windows, trials, losses);
    check(windows == 1 + 3 + 9 * 7 + 27 * 49, "every window built");
    check(clean_errors == 0, "every window without an error decodes as sent");
    check(violations == 0, "no single-bit error creates or moves a command");
    check(losses > 0, "single-bit errors do lose commands");
}

// Every window of up to three frames of codes 0x0 to 0x3 with 0 to 6 idle bits between them, released at every bit
// of it and followed by idle bits and one frame of each code. The decoder must take exactly the frames that start after
// the first FC_QUIET_BITS 0 bits in a row that it sees, each on its own parity bit, and count no parity error.
static void test_release_inside_frames() {
    std::printf("release at every bit of every window of up to three frames\n");
    constexpr int MAX_GAP = 6;
    constexpr int TAIL_IDLE = FC_QUIET_BITS + 1;
    int windows = 0;
    int releases = 0;
    int wrong = 0;
    int parity_errors = 0;
    int late_locks = 0;
    int skipped = 0;
    for (int frames = 0; frames <= 3; ++frames) {
        int code_choices = 1;
        int gap_choices = 1;
        for (int f = 0; f < frames; ++f) code_choices *= 4;
        for (int f = 1; f < frames; ++f) gap_choices *= MAX_GAP + 1;
        for (int codes = 0; codes < code_choices; ++codes) {
            for (int gaps = 0; gaps < gap_choices; ++gaps) {
                // Build the window and its tail, noting each frame's start and code
                std::vector<uint8_t> bits;
                std::vector<std::pair<int, int>> starts;
                int code_digits = codes;
                int gap_digits = gaps;
                for (int f = 0; f < frames + 4; ++f) {
                    int code = 0;
                    if (f < frames) {
                        if (f > 0) {
                            bits.insert(bits.end(), size_t(gap_digits % (MAX_GAP + 1)), 0);
                            gap_digits /= MAX_GAP + 1;
                        }
                        code = code_digits % 4;
                        code_digits /= 4;
                    } else {
                        if (f == frames) bits.insert(bits.end(), size_t(TAIL_IDLE), 0);
                        code = f - frames;
                    }
                    starts.push_back({int(bits.size()), code});
                    for (uint8_t bit : fast_command_frame(code)) bits.push_back(bit);
                }
                int tail = starts[size_t(frames)].first;
                bits.insert(bits.end(), size_t(TAIL_IDLE), 0);
                ++windows;

                for (int release = 0; release <= tail - TAIL_IDLE; ++release) {
                    ++releases;

                    // Find where the line has been 0 long enough, the release bit itself not counted
                    int lock = -1;
                    int run = 0;
                    for (int n = release + 1; n < int(bits.size()) && lock < 0; ++n) {
                        run = bits[size_t(n)] ? 0 : run + 1;
                        if (run == FC_QUIET_BITS) lock = n + 1;
                    }
                    if (lock < 0 || lock > tail) ++late_locks;

                    // Expect every frame that starts from there, on its parity bit
                    std::set<std::pair<int, int>> expected;
                    for (const auto& [start, code] : starts)
                        if (lock >= 0 && start >= lock) expected.insert({start + FC_FRAME_BITS - 1, code});
                        else if (start >= release) ++skipped;

                    FastCommandDecoder decoder;
                    std::set<std::pair<int, int>> got;
                    for (int n = release; n < int(bits.size()); ++n) {
                        int result = decoder.step(bits[size_t(n)]);
                        if (result == FC_BAD_PARITY) ++parity_errors;
                        else if (result != FC_NOTHING) got.insert({n, result});
                    }
                    if (got != expected && wrong++ < 4)
                        std::printf("  %s released at bit %d decodes %zu frames, expected %zu\n", bit_text(bits).c_str(),
                                    release, got.size(), expected.size());
                }
            }
        }
    }
    std::printf("  %d windows, %d releases, %d frames skipped before the line was quiet\n", windows, releases, skipped);
    check(windows == 1 + 4 + 16 * 7 + 64 * 49, "every window built");
    check(parity_errors == 0, "no parity error counted after a release");
    check(wrong == 0, "exactly the frames after the quiet line are taken, each on its own BX");
    check(late_locks == 0, "the decoder frames the tail after its idle bits");
}

// Product of any stream of idle bits and frames, the decoder and at most one inverted bit. It covers streams of any
// length. The decoder starts fresh, as at the release of the bx domain, between frames or at any bit of a frame, and
// the inverted bit may come anywhere after it. Counts the transitions where the decoder takes a command of 0x1 to
// 0x3 that does not end on that bit.
struct Product {
    int states = 0;
    int violations = 0;
};

static Product explore(int codes) {
    // sender: position 0 between frames, 1 to 5 the next bit of the frame of code
    using State = std::tuple<int, int, int, int, int, bool>;
    std::set<State> seen;
    std::vector<State> work;
    auto add = [&](const State& state) {
        if (seen.insert(state).second) work.push_back(state);
    };
    const FastCommandDecoder fresh;
    add(State{0, 0, 0, 0, fresh.quiet, false});
    for (int position = 1; position < FC_FRAME_BITS; ++position)
        for (int code = 0; code < codes; ++code) add(State{position, code, 0, 0, fresh.quiet, false});

    Product product;
    while (!work.empty()) {
        auto [position, code, decoder_position, decoder_code, decoder_quiet, inverted] = work.back();
        work.pop_back();

        // Choices of the sender: idle or start a frame between frames, else the frame's next bit
        std::vector<std::tuple<uint8_t, int, int, bool>> moves;  // bit, next position, code, frame ends
        if (position == 0) {
            moves.push_back({0, 0, 0, false});
            for (int next = 0; next < codes; ++next) moves.push_back({1, 1, next, false});
        } else if (position < FC_FRAME_BITS - 1) {
            moves.push_back({uint8_t((code >> (FC_FRAME_BITS - 2 - position)) & 1), position + 1, code, false});
        } else {
            moves.push_back({uint8_t(__builtin_popcount(unsigned(code)) & 1), 0, code, true});
        }

        for (const auto& [bit, next_position, next_code, ends] : moves) {
            for (int invert = 0; invert <= (inverted ? 0 : 1); ++invert) {
                FastCommandDecoder decoder;
                decoder.position = decoder_position;
                decoder.code = decoder_code;
                decoder.quiet = decoder_quiet;
                int got = decoder.step(uint8_t(bit ^ invert));
                if (is_command(got) && !(ends && got == next_code)) ++product.violations;
                add(State{next_position, next_position == 0 ? 0 : next_code, decoder.position,
                          decoder.position == 0 ? 0 : decoder.code, decoder.quiet, inverted || invert});
            }
        }
    }
    product.states = int(seen.size());
    return product;
}

static void test_single_errors_any_stream() {
    std::printf("single bit errors, any stream of frames of codes 0x0 to 0x3\n");
    Product allowed = explore(4);
    std::printf("  %d states, %d transitions take a command that was not sent there\n", allowed.states,
                allowed.violations);
    check(allowed.states > 100, "the product explores the decoder's states");
    check(allowed.violations == 0, "no single-bit error creates or moves a command in any stream");

    // With every code on the line one inverted idle bit makes a false command, which the product must find
    Product every = explore(16);
    std::printf("  with codes 0x0 to 0xF: %d states, %d such transitions\n", every.states, every.violations);
    check(every.violations > 0, "the product finds the false commands of codes above 0x3");
}

static void test_flywheel() {
    std::printf("flywheel\n");
    const int64_t orbit = ORBIT_BX;
    const int64_t length = 6 * orbit;

    // Periodic BX resets from the first wrap after the release
    std::vector<int64_t> periodic = {orbit, 2 * orbit, 3 * orbit, 4 * orbit, 5 * orbit};
    TimingUnit clean = decode_fast_commands(reset_line(periodic, length));
    check(clean.bx_resets == periodic && clean.flywheel_starts.empty(), "periodic BX resets need no flywheel");

    // Every single-bit error in or just before the third reset's frame: the epoch starts stay where they were sent
    int replaced = 0;
    for (int64_t bit = 3 * orbit - FC_FRAME_BITS - 6; bit < 3 * orbit; ++bit) {
        std::vector<uint8_t> line = reset_line(periodic, length);
        line[size_t(bit)] ^= 1;
        TimingUnit timing = decode_fast_commands(line);
        std::string name = "bit " + std::to_string(bit - 3 * orbit) + " of the third reset inverted";
        check(timing.bx_resets == periodic, name + ": epoch starts as sent");
        if (!timing.flywheel_starts.empty()) {
            ++replaced;
            check(timing.flywheel_starts == std::vector<int64_t>{3 * orbit}, name + ": flywheel at the lost reset");
        }
        TimingUnit off = decode_fast_commands(line, false);
        check(off.flywheel_starts.empty() && off.bx_resets.size() + timing.flywheel_starts.size() == periodic.size(),
              name + ": flywheel disabled loses the reset");
    }
    check(replaced >= FC_FRAME_BITS, "every error inside the frame is replaced");

    // Two lost in a row: the second is not replaced, and the next command on a wrap arms again
    TimingUnit twice = decode_fast_commands(reset_line({orbit, 2 * orbit, 5 * orbit}, length));
    check(twice.bx_resets == std::vector<int64_t>({orbit, 2 * orbit, 3 * orbit, 5 * orbit}) &&
              twice.flywheel_starts == std::vector<int64_t>{3 * orbit},
          "two lost resets: only the first replaced");

    // A command off the wrap neither arms nor keeps the flag
    TimingUnit odd = decode_fast_commands(reset_line({1720}, length));
    check(odd.bx_resets == std::vector<int64_t>{1720}, "a reset off the wrap does not arm");
    TimingUnit early = decode_fast_commands(reset_line({orbit, 2 * orbit, 2 * orbit + 500}, length));
    check(early.flywheel_starts.empty(), "an early reset after an armed orbit clears the flag");

    // A flywheel epoch does not arm, the next command on a wrap does
    TimingUnit late = decode_fast_commands(reset_line({orbit, 3 * orbit}, length));
    check(late.bx_resets == std::vector<int64_t>({orbit, 2 * orbit, 3 * orbit, 4 * orbit}),
          "after a flywheel epoch the next command on a wrap arms again");
    TimingUnit release = decode_fast_commands(reset_line({orbit + 1}, length));
    check(release.flywheel_starts.empty(), "a reset one BX after the wrap does not arm");
}

int main() {
    test_frames();
    test_single_errors_in_windows();
    test_release_inside_frames();
    test_single_errors_any_stream();
    test_flywheel();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
