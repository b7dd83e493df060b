// Encoder, framing and output receiver tests

#include <cstdio>
#include <string>
#include <vector>

#include "codec8b10b.hpp"
#include "encoder.hpp"
#include "generator.hpp"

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

struct Sent {
    uint32_t header;
    std::vector<uint32_t> clusters;
};

// Random events pushed into a framer one header every 100 ns.
static std::vector<Sent> make_events(Random& random, int count, int max_clusters) {
    std::vector<Sent> events;
    for (int e = 0; e < count; ++e) {
        HeaderWord header;
        header.bxid = uint16_t(e % ORBIT_BX);
        int clusters = random.below(max_clusters + 1);
        header.fsize = uint16_t(clusters);
        header.missing = uint8_t(random.below(16));
        Sent sent{pack_header(header), {}};
        for (int c = 0; c < clusters; ++c) sent.clusters.push_back(uint32_t(random.next()));
        events.push_back(sent);
    }
    return events;
}

static Framer send(const std::vector<Sent>& events, Time until) {
    FramerParams params;
    Framer framer(params);
    Time time = 0;
    for (const Sent& event : events) {
        framer.push(event.header, true, time);
        for (size_t c = 0; c < event.clusters.size(); ++c) framer.push(event.clusters[c], false, time + Time(c + 1));
        time += 100 * FS_PER_NS;
    }
    framer.advance(until);
    return framer;
}

static bool same_events(const std::vector<Sent>& sent, const ReceiverResult& received) {
    if (received.events.empty()) return false;
    for (size_t i = 0; i < received.events.size(); ++i) {
        if (i >= sent.size()) return false;
        if (received.events[i].header != sent[i].header || received.events[i].clusters != sent[i].clusters)
            return false;
    }
    return true;
}

int main() {
    std::printf("encoder: truncation rule\n");
    check(truncated_size(10, 0, 0, 286) == 10, "young event keeps every cluster");
    check(truncated_size(10, 272, 0, 286) == 10, "5 (278 - 272) / 2 - 1 = 14 words allowed");
    check(truncated_size(10, 274, 0, 286) == 9, "5 (278 - 274) / 2 - 1 = 9 words allowed");
    check(truncated_size(10, 274, 5, 286) == 4, "backlog of 5 words cuts to 4");
    check(truncated_size(10, 279, 0, 286) == 0, "the last 8 ticks before the deadline are left to the fill");
    check(truncated_size(10, 300, 0, 286) == 0, "event past the deadline keeps its header only");
    check(truncated_size(0, 300, 50, 286) == 0, "empty event is never truncated");
    check(truncated_size(10, 0, 0, 5) == 0, "a deadline below the fill allowance keeps headers only");
    check(truncated_size(2000, 0, 0, 1000) == 2000, "count above the allowance of a long deadline");

    std::printf("encoder: frames round trip through the receiver\n");
    Random random(7);
    std::vector<Sent> events = make_events(random, 3000, 12);
    Framer framer = send(events, 400000 * FS_PER_NS);
    ReceiverResult received = receive_output(framer.lanes());
    check(received.errors.empty(), "no receiver error on a clean stream");
    for (size_t i = 0; i < received.errors.size() && i < 5; ++i) std::printf("  %s\n", received.errors[i].c_str());
    check(same_events(events, received), "received events equal the sent ones");
    check(received.events.size() + 8 >= events.size(), "all but the last partial frame received");
    check(received.sync_columns == (received.columns + SYNC_PERIOD_COLUMNS - 1) / SYNC_PERIOD_COLUMNS,
          "one sync column in every 512");
    check(framer.stats().frames - received.frames <= 1, "frame count agrees");

    std::printf("encoder: frame start K-codes\n");
    {
        std::vector<Sent> big = {make_events(random, 1, 0)[0]};
        big[0].clusters.assign(20, 0x12345678);
        big[0].header = (big[0].header & ~(0x3FFu << 10)) | (20u << 10);
        std::vector<Sent> rest = make_events(random, 20, 0);
        big.insert(big.end(), rest.begin(), rest.end());
        Framer frames = send(big, 20000 * FS_PER_NS);
        std::vector<int> positions;
        const auto& lanes = frames.lanes();
        size_t columns = lanes[0].size();
        for (size_t column = 0; column < columns; ++column) {
            for (int lane = 0; lane < TX_LANES; ++lane) {
                uint16_t code = lanes[size_t(lane)][column];
                bool rd = ones(code) < 5;
                Decoded symbol = decode_symbol(code, rd);
                if (symbol.k && symbol.byte != SYM_IDLE && symbol.byte != SYM_SYNC)
                    positions.push_back(frame_position_of_k(symbol.byte));
            }
        }
        check(positions.size() >= 3 && positions[0] == 0 && positions[1] == FRAME_NO_HEADER && positions[2] == 5,
              "21-word event gives K-codes for positions 0, none, 5");
        ReceiverResult result = receive_output(lanes);
        check(result.errors.empty() && same_events(big, result), "long event received whole");
    }

    std::printf("encoder: idles while fewer than eight words wait\n");
    {
        FramerParams params;
        Framer frames(params);
        for (int i = 0; i < 7; ++i) frames.push(pack_header(HeaderWord()), true, Time(i) * 6666667);
        frames.advance(400 * FS_PER_NS);
        check(frames.stats().frames == 0 && frames.stats().idles > 0, "seven words wait without a frame for 0.4 us");
        frames.push(pack_header(HeaderWord()), true, 420 * FS_PER_NS);
        frames.advance(1000 * FS_PER_NS);
        check(frames.stats().frames == 1 && frames.stats().fill_words == 0, "the eighth word opens a frame");
        check(frames.backlog(1000 * FS_PER_NS) == 0, "nothing waits after the frame");
    }

    std::printf("encoder: fill words complete a frame after 16 ticks\n");
    {
        FramerParams params;
        Framer frames(params);
        HeaderWord three;
        three.fsize = 3;
        frames.push(pack_header(HeaderWord()), true, 0);
        frames.push(pack_header(three), true, 6666667);
        for (int c = 0; c < 2; ++c) frames.push(0x12345678, false, Time(c + 2) * 6666667);
        frames.advance(2000 * FS_PER_NS);
        check(frames.stats().fill_words == 0 && frames.stats().frames == 0, "no fill word inside an event");
        size_t last = frames.push(0x9ABCDEF0, false, 2000 * FS_PER_NS);
        check(frames.backlog(2000 * FS_PER_NS + 1) == 5, "backlog counts the five event words");
        frames.advance(2300 * FS_PER_NS);
        check(frames.stats().fill_words == 0, "no fill word before 16 ticks");
        frames.advance(2500 * FS_PER_NS);
        check(frames.stats().fill_words == 3 && frames.stats().frames == 1, "three fill words complete the frame");
        check(frames.backlog(2500 * FS_PER_NS) == 0, "fill words stay out of the backlog");
        frames.advance(3000 * FS_PER_NS);
        check(frames.leave()[last] > 0 && frames.leave()[last] < 2700 * FS_PER_NS, "last word leaves by 0.7 us");
        ReceiverResult result = receive_output(frames.lanes());
        check(result.errors.empty() && result.events.size() == 2 && result.fill_words == 3,
              "receiver discards the fill words");

        // A word that comes during the fill stops it, and the rest follows 16 ticks after that word
        Framer stopped(params);
        for (int i = 0; i < 3; ++i) stopped.push(pack_header(HeaderWord()), true, Time(i) * 6666667);
        Time late = 2 * 6666667 + params.fill_wait + params.fill_step;
        stopped.push(pack_header(HeaderWord()), true, late);
        stopped.advance(late + 300 * FS_PER_NS);
        check(stopped.stats().fill_words == 1 && stopped.stats().frames == 0, "a word during the fill stops it");
        stopped.advance(late + 700 * FS_PER_NS);
        check(stopped.stats().fill_words == 4 && stopped.stats().frames == 1, "the fill resumes after the next wait");
        ReceiverResult resumed = receive_output(stopped.lanes());
        check(resumed.errors.empty() && resumed.events.size() == 4, "four events received around the fill");
    }

    std::printf("encoder: a fill word with a field set fails the receiver\n");
    {
        FramerParams params;
        Framer frames(params);
        frames.push(pack_header(HeaderWord()), true, 0);
        frames.advance(1000 * FS_PER_NS);
        ReceiverResult clean = receive_output(frames.lanes());
        check(clean.errors.empty() && clean.fill_words == 7 && clean.events.size() == 1, "seven fill words after one event");

        Framer bad(params);
        bad.push(pack_header(HeaderWord()), true, 0);
        bad.push(FILL_WORD | 0x10, true, 6666667);
        bad.advance(1000 * FS_PER_NS);
        ReceiverResult result = receive_output(bad.lanes());
        check(!result.errors.empty(), "missing flag set in a fill word is caught");
    }

    std::printf("encoder: corrupted streams fail the receiver\n");
    {
        auto lanes = framer.lanes();
        lanes[3][700] ^= 0x004;
        check(!receive_output(lanes).errors.empty(), "flipped bit in one symbol is caught");

        lanes = framer.lanes();
        bool rd = false;
        lanes[0][SYNC_PERIOD_COLUMNS] = encode_symbol(0x00, false, rd);
        check(!receive_output(lanes).errors.empty(), "missing sync column is caught");

        // Replace a frame start K-code by one for another position
        lanes = framer.lanes();
        bool replaced = false;
        for (size_t column = 1; column < lanes[0].size() && !replaced; ++column) {
            for (int lane = 0; lane < TX_LANES && !replaced; ++lane) {
                uint16_t code = lanes[size_t(lane)][column];
                bool before = ones(code) < 5;
                Decoded symbol = decode_symbol(code, before);
                int position = symbol.k ? frame_position_of_k(symbol.byte) : -1;
                if (position < 0 || position == FRAME_NO_HEADER || column < 100) continue;
                uint16_t other = code_for(FRAME_START_K[(position + 1) % 8], true, ones(code) < 5);
                if (ones(other) != ones(code)) continue;
                lanes[size_t(lane)][column] = other;
                replaced = true;
            }
        }
        check(replaced && !receive_output(lanes).errors.empty(), "wrong header position in a K-code is caught");

        // Change FSIZE in a header so the count runs past the next header
        std::vector<Sent> wrong = events;
        wrong[100].header += 1u << 10;
        Framer bad = send(wrong, 400000 * FS_PER_NS);
        check(!receive_output(bad.lanes()).errors.empty(), "FSIZE that disagrees with the K-codes is caught");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
