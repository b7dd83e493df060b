// Encoder, output framing and output receiver

#include "encoder.hpp"

#include <algorithm>
#include <cstdio>

#include "codec8b10b.hpp"

namespace readout {

int truncated_size(int count, int64_t age, int64_t backlog, int deadline) {
    int64_t cut = std::max<int64_t>(0, int64_t(deadline) - FILL_CUT_TICKS);
    int64_t allowed = (5 * (cut - age)) / 2 - backlog - 1;
    if (cut - age < 0) allowed = -1;
    return int(std::min<int64_t>(count, std::max<int64_t>(0, allowed)));
}

// framer

Framer::Framer(const FramerParams& params) : params_(params) {}

size_t Framer::push(uint32_t word, bool header, Time ready) {
    fill_until(ready);
    words_.push_back(word);
    header_.push_back(header);
    ready_.push_back(ready);
    leave_.push_back(-1);
    fill_.push_back(false);
    if (header) event_left_ = int(unpack_header(word).fsize);
    else if (event_left_ > 0) --event_left_;
    last_word_ = ready;
    fills_ = 0;
    return words_.size() - 1;
}

// Complete a partial frame with fill words once the last event has ended and
// no word has come for the fill wait. A word that comes first stops the fill,
// and the wait starts again after it.
void Framer::fill_until(Time until) {
    if (words_.empty() || event_left_ > 0) return;
    while (words_.size() % FRAME_WORDS != 0) {
        Time at = last_word_ + params_.fill_wait + Time(fills_) * params_.fill_step;
        if (at >= until) return;
        words_.push_back(FILL_WORD);
        header_.push_back(true);
        ready_.push_back(at);
        leave_.push_back(-1);
        fill_.push_back(true);
        ++fills_;
        ++stats_.fill_words;
    }
}

void Framer::put(uint8_t byte, bool k, int lane) {
    if (params_.symbols) lanes_[lane].push_back(encode_symbol(byte, k, disparity_[lane]));
}

int64_t Framer::backlog(Time at) {
    advance(at);
    int64_t waiting = 0;
    for (size_t i = next_; i < words_.size() && ready_[i] <= at; ++i) waiting += !fill_[i];
    for (int w = FRAME_WORDS - frame_left_ / 4; w < FRAME_WORDS; ++w) waiting += !fill_[frame_words_[size_t(w)]];
    return waiting;
}

void Framer::advance(Time until) {
    fill_until(until);
    while (column_start(column_) < until) {
        Time now = column_start(column_);
        Time leaves = now + params_.column_time + params_.transmit;
        ++stats_.columns;

        // Send the sync column
        if (column_ % SYNC_PERIOD_COLUMNS == 0) {
            for (int lane = 0; lane < TX_LANES; ++lane) put(SYM_SYNC, true, lane);
            ++stats_.sync_columns;
            ++column_;
            continue;
        }

        for (int lane = 0; lane < TX_LANES; ++lane) {
            // Continue the open frame
            if (frame_left_ > 0) {
                int index = 32 - frame_left_;
                put(frame_[size_t(index)], false, lane);
                ++stats_.data_symbols;
                --frame_left_;
                if (index % 4 == 3) leave_[frame_words_[size_t(index / 4)]] = leaves;
                continue;
            }

            // Open a frame when eight words wait, or send an idle
            size_t ready = 0;
            while (next_ + ready < words_.size() && ready < FRAME_WORDS && ready_[next_ + ready] <= now) ++ready;
            if (ready < FRAME_WORDS) {
                put(SYM_IDLE, true, lane);
                ++stats_.idles;
                continue;
            }
            int position = FRAME_NO_HEADER;
            for (int w = 0; w < FRAME_WORDS; ++w) {
                size_t index = next_ + size_t(w);
                frame_words_[size_t(w)] = index;
                for (int b = 0; b < 4; ++b) frame_[size_t(4 * w + b)] = uint8_t(words_[index] >> (24 - 8 * b));
                if (header_[index] && position == FRAME_NO_HEADER) position = w;
            }
            next_ += FRAME_WORDS;
            frame_left_ = 32;
            put(FRAME_START_K[position], true, lane);
            ++stats_.frames;
        }
        ++column_;
    }
}

// output receiver

ReceiverResult receive_output(const std::array<std::vector<uint16_t>, TX_LANES>& lanes) {
    ReceiverResult result;
    auto error = [&](int64_t column, int lane, const std::string& text) {
        if (result.errors.size() < 50)
            result.errors.push_back("column " + std::to_string(column) + " lane " + std::to_string(lane) + ": " + text);
    };

    size_t columns = lanes[0].size();
    for (const auto& lane : lanes) {
        if (lane.size() != columns) {
            result.errors.push_back("lanes differ in length");
            columns = std::min(columns, lane.size());
        }
    }

    std::array<bool, TX_LANES> disparity{};
    std::array<bool, TX_LANES> first{};
    first.fill(true);
    bool synced = false;
    int frame_left = 0;
    std::array<uint8_t, 32> frame{};
    int frame_position = 0;
    int64_t remaining = -1;  // cluster words left in the current event, -1 before the first header
    ReceivedEvent current;
    bool have_current = false;

    auto finish_frame = [&](int64_t column, int lane) {
        int expected = FRAME_NO_HEADER;
        for (int w = 0; w < FRAME_WORDS; ++w) {
            uint32_t word = uint32_t(frame[size_t(4 * w)]) << 24 | uint32_t(frame[size_t(4 * w + 1)]) << 16 |
                            uint32_t(frame[size_t(4 * w + 2)]) << 8 | frame[size_t(4 * w + 3)];
            bool is_header = remaining == 0 || (remaining < 0 && w == frame_position);
            if (remaining < 0 && !is_header) continue;
            if (is_header) {
                if (expected == FRAME_NO_HEADER) expected = w;
                if (have_current) result.events.push_back(current);

                // Discard a fill word, which carries no event
                if (unpack_header(word).ftype == FTYPE_FILL) {
                    if (word != FILL_WORD) error(column, lane, "fill word with a field set");
                    ++result.fill_words;
                    have_current = false;
                    remaining = 0;
                    continue;
                }
                current = ReceivedEvent();
                current.header = word;
                have_current = true;
                remaining = unpack_header(word).fsize;
            } else {
                current.clusters.push_back(word);
                --remaining;
            }
        }
        if (remaining >= 0 && expected != frame_position)
            error(column, lane, "frame start K-code gives position " + std::to_string(frame_position) +
                                    ", FSIZE counting gives " + std::to_string(expected));
        ++result.frames;
    };

    for (size_t column = 0; column < columns; ++column) {
        std::array<Decoded, TX_LANES> symbols;
        bool sync = true;
        for (int lane = 0; lane < TX_LANES; ++lane) {
            uint16_t code = lanes[lane][column];

            // Take the disparity of the first symbol of each lane from its code
            if (first[lane]) {
                disparity[lane] = ones(code) < 5;
                first[lane] = false;
            }
            symbols[lane] = decode_symbol(code, disparity[lane]);
            if (symbols[lane].code_error) error(int64_t(column), lane, "code error");
            else if (symbols[lane].disparity_error) error(int64_t(column), lane, "disparity error");
            sync = sync && symbols[lane].k && symbols[lane].byte == SYM_SYNC;
        }
        ++result.columns;

        // Check the sync column
        if (sync) {
            if (synced && column % SYNC_PERIOD_COLUMNS != 0)
                error(int64_t(column), 0, "sync column out of place");
            if (!synced && column % SYNC_PERIOD_COLUMNS != 0)
                error(int64_t(column), 0, "first sync column is not column 0");
            synced = true;
            ++result.sync_columns;
            continue;
        }
        if (column % SYNC_PERIOD_COLUMNS == 0) error(int64_t(column), 0, "sync column missing");

        for (int lane = 0; lane < TX_LANES; ++lane) {
            const Decoded& symbol = symbols[lane];
            if (symbol.code_error || symbol.disparity_error) continue;
            if (frame_left > 0) {
                if (symbol.k) {
                    error(int64_t(column), lane, "K-code inside a frame");
                    frame_left = 0;
                    continue;
                }
                frame[size_t(32 - frame_left)] = symbol.byte;
                if (--frame_left == 0) finish_frame(int64_t(column), lane);
                continue;
            }
            if (!symbol.k) {
                error(int64_t(column), lane, "data symbol outside a frame");
                continue;
            }
            if (symbol.byte == SYM_IDLE) continue;
            int position = frame_position_of_k(symbol.byte);
            if (position < 0) {
                error(int64_t(column), lane, "unexpected K-code");
                continue;
            }
            frame_position = position;
            frame_left = 32;
        }
    }
    if (have_current && remaining == 0) result.events.push_back(current);
    else if (have_current) result.partial = true;
    return result;
}

}  // namespace readout
