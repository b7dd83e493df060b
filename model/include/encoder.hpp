// Encoder, output framing and output receiver
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "formats.hpp"
#include "link.hpp"

namespace readout {

constexpr int DEFAULT_DEADLINE = 285;

// The cut leaves this many ticks of the deadline to the worst fill wait of the event's last frame
constexpr int FILL_CUT_TICKS = 8;
constexpr int DEFAULT_INSERT_LIMIT = 245;

// Clusters that may follow the header, from the age in ticks, the cluster
// count and the words already waiting for the link. The deadline is cut
// short by FILL_CUT_TICKS.
int truncated_size(int count, int64_t age, int64_t backlog, int deadline);

// frame packer and transmitter of one output link
struct FramerParams {
    Time start = 0;
    Time column_time = BITS_PER_SYMBOL * NOMINAL_BIT_FS;
    Time transmit = 160 * FS_PER_NS;
    // The RTL counts the 16 ticks as 60 tx cycles and takes two more to queue the first fill word
    Time fill_step = 6666667;
    Time fill_wait = 62 * fill_step;
    bool symbols = true;
};

struct FramerStats {
    int64_t columns = 0;
    int64_t sync_columns = 0;
    int64_t frames = 0;
    int64_t idles = 0;
    int64_t data_symbols = 0;
    int64_t fill_words = 0;
};

class Framer {
public:
    explicit Framer(const FramerParams& params);

    // Queue a word that is ready at the given time and return its place in
    // the stream. Words must come in time order.
    size_t push(uint32_t word, bool header, Time ready);

    // Send every column that starts before the given time.
    void advance(Time until);

    // Event words queued or in the open frame at the given time. Fill words
    // are left out, as in the RTL's count.
    int64_t backlog(Time at);

    // Pin time at which each pushed word has left, -1 while it waits.
    const std::vector<Time>& leave() const { return leave_; }
    const std::array<std::vector<uint16_t>, TX_LANES>& lanes() const { return lanes_; }
    const FramerStats& stats() const { return stats_; }
    Time column_start(int64_t column) const { return params_.start + column * params_.column_time; }

private:
    void put(uint8_t byte, bool k, int lane);
    void fill_until(Time until);

    FramerParams params_;
    std::vector<uint32_t> words_;
    std::vector<bool> header_;
    std::vector<Time> ready_;
    std::vector<Time> leave_;
    std::vector<bool> fill_;
    Time last_word_ = 0;
    int event_left_ = 0;
    int fills_ = 0;
    size_t next_ = 0;
    int64_t column_ = 0;
    int frame_left_ = 0;
    std::array<uint8_t, 32> frame_{};
    std::array<size_t, FRAME_WORDS> frame_words_{};
    std::array<std::vector<uint16_t>, TX_LANES> lanes_;
    std::array<bool, TX_LANES> disparity_{};
    FramerStats stats_;
};

// output receiver
struct ReceivedEvent {
    uint32_t header = 0;
    std::vector<uint32_t> clusters;
};

struct ReceiverResult {
    std::vector<ReceivedEvent> events;
    std::vector<std::string> errors;
    int64_t columns = 0;
    int64_t frames = 0;
    int64_t sync_columns = 0;
    int64_t fill_words = 0;
    bool partial = false;
};

ReceiverResult receive_output(const std::array<std::vector<uint16_t>, TX_LANES>& lanes);

}  // namespace readout
