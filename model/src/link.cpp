// Front-end link layer

#include "link.hpp"

#include <algorithm>
#include <limits>

#include "codec8b10b.hpp"

namespace readout {

const char* cause_name(DropCause cause) {
    switch (cause) {
    case DropCause::None: return "none";
    case DropCause::Code: return "code";
    case DropCause::Disparity: return "disparity";
    case DropCause::Alignment: return "alignment";
    case DropCause::Clock: return "clock";
    case DropCause::Reset: return "reset";
    case DropCause::Protocol: return "protocol";
    case DropCause::Stall: return "stall";
    case DropCause::Overflow: return "overflow";
    }
    return "?";
}

const char* fault_name(FaultKind kind) {
    switch (kind) {
    case FaultKind::CodeError: return "code_error";
    case FaultKind::DisparityError: return "disparity_error";
    case FaultKind::ClockStop: return "clock_stop";
    case FaultKind::LaneSlip: return "lane_slip";
    case FaultKind::RxReset: return "rx_reset";
    }
    return "?";
}

bool parse_fault_kind(const std::string& name, FaultKind& kind) {
    for (FaultKind k : {FaultKind::CodeError, FaultKind::DisparityError, FaultKind::ClockStop,
                        FaultKind::LaneSlip, FaultKind::RxReset}) {
        if (name == fault_name(k)) {
            kind = k;
            return true;
        }
    }
    return false;
}

// front end

namespace {

int bxid_at(int bx, const std::vector<int>& resets) {
    int start = 0;
    for (int reset : resets)
        if (reset <= bx) start = reset;
    return (bx - start) % ORBIT_BX;
}

int epoch_at(int bx, const std::vector<int>& resets) {
    int parity = 0;
    for (int reset : resets)
        if (reset <= bx) parity ^= 1;
    return parity;
}

uint32_t ee_data(int bx, const std::vector<int>& resets) {
    EePayload payload;
    payload.closing = std::find(resets.begin(), resets.end(), bx + 1) != resets.end();
    payload.epoch = epoch_at(bx, resets);
    payload.bxid = uint16_t(bxid_at(bx, resets));
    return pack_ee_payload(payload);
}

}  // namespace

std::vector<StreamWord> front_end_words(const std::vector<std::array<std::vector<FrontEndSp>, 2>>& sps,
                                      const std::vector<int>& bx_resets, const FrontEndParams& params) {
    struct Pending {
        StreamWord word;
        int order;
        int bx;
    };
    std::vector<Pending> pending;
    int order = 0;
    int bx_count = int(sps.size());

    // Collect SPs at their release time
    for (int bx = 0; bx < bx_count; ++bx) {
        for (int chip = 0; chip < 2; ++chip) {
            for (const FrontEndSp& sp : sps[bx][chip]) {
                SpWord word = sp.word;
                word.chip = uint8_t(chip);
                word.bxid_low = uint16_t(bxid_at(bx, bx_resets) & 0x1FF);
                StreamWord item;
                item.kind = ItemKind::Sp;
                item.data = pack_sp_word(word);
                item.time = Time(bx + 1 + sp.hold) * BX_FS + params.skew;
                pending.push_back({item, order++, bx});
            }
        }
    }

    // Add periodic and closing EEs
    std::vector<int> covered;
    for (int bx = params.ee_delay; bx < bx_count; bx += params.ee_interval) covered.push_back(bx - params.ee_delay);
    for (int reset : bx_resets)
        if (reset > 0 && reset - 1 + params.ee_delay < bx_count) covered.push_back(reset - 1);
    std::sort(covered.begin(), covered.end());
    covered.erase(std::unique(covered.begin(), covered.end()), covered.end());
    for (int bx : covered) {
        StreamWord item;
        item.kind = ItemKind::Ee;
        item.data = ee_data(bx, bx_resets);
        item.time = Time(bx + 1 + params.ee_delay) * BX_FS + params.skew;
        pending.push_back({item, order++, -1});
    }

    // Hold SPs of a new epoch behind its closing EE
    for (Pending& p : pending) {
        if (p.word.kind != ItemKind::Sp) continue;
        for (int reset : bx_resets) {
            Time closing = Time(reset + params.ee_delay) * BX_FS + params.skew;
            if (reset > 0 && p.bx >= reset && p.word.time < closing) p.word.time = closing;
        }
    }

    std::stable_sort(pending.begin(), pending.end(), [](const Pending& a, const Pending& b) {
        if (a.word.time != b.word.time) return a.word.time < b.word.time;
        bool a_ee = a.word.kind == ItemKind::Ee;
        bool b_ee = b.word.kind == ItemKind::Ee;
        if (a_ee != b_ee) return a_ee;
        return a.order < b.order;
    });
    std::vector<StreamWord> words;
    words.reserve(pending.size());
    for (const Pending& p : pending) words.push_back(p.word);
    return words;
}

// transmitter

namespace {

void put_word(std::array<std::vector<uint16_t>, RX_LANES>& lanes, int lane, bool& disparity,
              const StreamWord* word) {
    std::vector<uint16_t>& out = lanes[lane];
    if (!word) {
        for (int i = 0; i < 4; ++i) out.push_back(encode_symbol(SYM_IDLE, true, disparity));
    } else if (word->kind == ItemKind::Ee) {
        out.push_back(encode_symbol(SYM_EE, true, disparity));
        for (int shift = 16; shift >= 0; shift -= 8)
            out.push_back(encode_symbol(uint8_t(word->data >> shift), false, disparity));
    } else {
        for (int shift = 24; shift >= 0; shift -= 8)
            out.push_back(encode_symbol(uint8_t(word->data >> shift), false, disparity));
    }
}

}  // namespace

TxResult transmit_link(const std::vector<StreamWord>& words, Time start, Time bit_period, Time end) {
    TxResult result;
    result.segment.start = start;
    result.segment.bit_period = bit_period;
    result.sent.assign(words.size(), -1);
    std::array<bool, RX_LANES> disparity{};
    size_t next = 0;
    for (int64_t period = 0;; ++period) {
        if (result.segment.symbol_start(period * RX_PERIOD_SYMBOLS) >= end) break;
        for (int lane = 0; lane < RX_LANES; ++lane)
            result.segment.lanes[lane].push_back(encode_symbol(SYM_ALIGN, true, disparity[lane]));
        for (int k = 0; k < RX_WORDS_PER_LANE_PERIOD; ++k) {
            Time slot_time = result.segment.symbol_start(period * RX_PERIOD_SYMBOLS + 1 + 4 * k);
            for (int lane = 0; lane < RX_LANES; ++lane) {
                const StreamWord* word = nullptr;
                if (next < words.size() && words[next].time <= slot_time) {
                    word = &words[next];
                    result.sent[next++] = slot_time;
                }
                put_word(result.segment.lanes, lane, disparity[lane], word);
            }
        }
    }
    return result;
}

std::vector<Time> schedule_link(const std::vector<StreamWord>& words, Time start, Time bit_period) {
    std::vector<Time> done(words.size(), 0);
    Time symbol = BITS_PER_SYMBOL * bit_period;
    int64_t period = 0;
    int k = 0;
    int lane = 0;
    for (size_t i = 0; i < words.size(); ++i) {
        // Skip to the first slot at or after the word's ready time
        for (;;) {
            Time slot_time = start + (period * RX_PERIOD_SYMBOLS + 1 + 4 * k) * symbol;
            if (words[i].time <= slot_time) break;
            Time gap = words[i].time - slot_time;
            if (gap > 2 * RX_PERIOD_SYMBOLS * symbol) {
                period += gap / (RX_PERIOD_SYMBOLS * symbol) - 1;
                k = 0;
                lane = 0;
                continue;
            }
            if (++lane == RX_LANES) {
                lane = 0;
                if (++k == RX_WORDS_PER_LANE_PERIOD) {
                    k = 0;
                    ++period;
                }
            }
        }
        done[i] = start + (period * RX_PERIOD_SYMBOLS + 1 + 4 * k + 4) * symbol;
        if (++lane == RX_LANES) {
            lane = 0;
            if (++k == RX_WORDS_PER_LANE_PERIOD) {
                k = 0;
                ++period;
            }
        }
    }
    return done;
}

// fault injection

namespace {

size_t first_symbol_at(const LaneSegment& segment, Time time) {
    if (time <= segment.start) return 0;
    Time symbol = BITS_PER_SYMBOL * segment.bit_period;
    return size_t((time - segment.start + symbol - 1) / symbol);
}

}  // namespace

Time apply_fault(LinkStimulus& link, const Fault& fault) {
    for (size_t g = 0; g < link.segments.size(); ++g) {
        LaneSegment& segment = link.segments[g];
        std::vector<uint16_t>& lane = segment.lanes[fault.lane];
        size_t index = first_symbol_at(segment, fault.time);
        if (index >= lane.size()) continue;

        if (fault.kind == FaultKind::CodeError) {
            // An all-zero code is invalid in both disparities
            while (index % RX_PERIOD_SYMBOLS == 0) ++index;
            if (index >= lane.size()) continue;
            lane[index] = 0;
            return segment.symbol_start(int64_t(index));
        }

        if (fault.kind == FaultKind::DisparityError) {
            // Send an unbalanced data symbol in the wrong disparity form
            bool disparity = false;
            for (size_t i = 0; i < lane.size(); ++i) {
                uint16_t code = lane[i];
                Decoded decoded = decode_symbol(code, disparity);
                if (i < index || i % RX_PERIOD_SYMBOLS == 0 || decoded.k || ones(code) == 5) continue;
                bool before = ones(code) > 5 ? false : true;
                lane[i] = code_for(decoded.byte, false, !before);
                return segment.symbol_start(int64_t(i));
            }
            continue;
        }

        if (fault.kind == FaultKind::LaneSlip) {
            // Insert one idle word at a word boundary, which keeps codes and disparity valid
            while (index % RX_PERIOD_SYMBOLS == 0 || (index % RX_PERIOD_SYMBOLS - 1) % 4 != 0) ++index;
            if (index >= lane.size()) continue;
            bool disparity = false;
            for (size_t i = 0; i < index; ++i) decode_symbol(lane[i], disparity);
            std::vector<uint16_t> idle;
            for (int i = 0; i < 4; ++i) idle.push_back(encode_symbol(SYM_IDLE, true, disparity));
            lane.insert(lane.begin() + int64_t(index), idle.begin(), idle.end());
            return segment.symbol_start(int64_t(index));
        }

        if (fault.kind == FaultKind::ClockStop) {
            // Split the segment and drop the symbols sent while the clock is stopped
            LaneSegment after;
            after.bit_period = segment.bit_period;
            size_t resume = first_symbol_at(segment, fault.time + fault.duration);
            after.start = segment.symbol_start(int64_t(resume));
            bool any = false;
            for (int l = 0; l < RX_LANES; ++l) {
                std::vector<uint16_t>& symbols = segment.lanes[l];
                if (resume < symbols.size()) {
                    after.lanes[l].assign(symbols.begin() + int64_t(resume), symbols.end());
                    any = true;
                }
                if (index < symbols.size()) symbols.resize(index);
            }
            Time at = segment.symbol_start(int64_t(index));
            if (any) link.segments.insert(link.segments.begin() + int64_t(g) + 1, after);
            return at;
        }
        return fault.time;
    }
    return -1;
}

// receiver

namespace {

struct WordCheck {
    bool idle = false;
    bool fault = false;
    DropCause cause = DropCause::None;
    StreamWord word;
};

WordCheck check_word(const std::vector<uint16_t>& lane, size_t index, bool& disparity) {
    WordCheck out;
    Decoded symbols[4];
    for (int i = 0; i < 4; ++i) {
        symbols[i] = decode_symbol(lane[index + size_t(i)], disparity);
        if (!out.fault && (symbols[i].code_error || symbols[i].disparity_error)) {
            out.fault = true;
            out.cause = symbols[i].code_error ? DropCause::Code : DropCause::Disparity;
        }
    }
    if (out.fault) return out;
    bool all_idle = true;
    bool data = true;
    for (int i = 0; i < 4; ++i) {
        all_idle = all_idle && symbols[i].k && symbols[i].byte == SYM_IDLE;
        if (i > 0) data = data && !symbols[i].k;
    }
    if (all_idle) {
        out.idle = true;
    } else if (data && symbols[0].k && symbols[0].byte == SYM_EE) {
        out.word.kind = ItemKind::Ee;
        out.word.data = uint32_t(symbols[1].byte) << 16 | uint32_t(symbols[2].byte) << 8 | symbols[3].byte;
    } else if (data && !symbols[0].k) {
        out.word.kind = ItemKind::Sp;
        out.word.data = uint32_t(symbols[0].byte) << 24 | uint32_t(symbols[1].byte) << 16 |
                        uint32_t(symbols[2].byte) << 8 | symbols[3].byte;
    } else {
        out.fault = true;
        out.cause = DropCause::Code;
    }
    return out;
}

// The kind of a word whose running disparity at its start is not tracked
WordCheck check_word_either(const std::vector<uint16_t>& lane, size_t index) {
    bool disparity = false;
    WordCheck out = check_word(lane, index, disparity);
    if (!out.fault) return out;
    disparity = true;
    return check_word(lane, index, disparity);
}

bool is_align(uint16_t code, bool& disparity, bool& error) {
    Decoded decoded = decode_symbol(code, disparity);
    error = decoded.code_error || decoded.disparity_error;
    return !error && decoded.k && decoded.byte == SYM_ALIGN;
}

bool align_code(uint16_t code) {
    return code == code_for(SYM_ALIGN, true, false) || code == code_for(SYM_ALIGN, true, true);
}

}  // namespace

RxResult receive_link(const LinkStimulus& link, const std::vector<std::pair<Time, Time>>& resets,
                      Time end, const RxParams& params) {
    RxResult result;
    auto note = [&](Time time, const std::string& text) { result.log.push_back({time, text}); };
    auto reset_after = [&](Time from) {
        Time best = std::numeric_limits<Time>::max();
        for (const auto& reset : resets)
            if (reset.second > from && reset.first < best) best = std::max(reset.first, from);
        return best;
    };
    auto release_of = [&](Time time) {
        for (const auto& reset : resets)
            if (time >= reset.first && time < reset.second) return reset.second;
        return time;
    };

    for (const LaneSegment& segment : link.segments) {
        size_t longest = 0;
        for (const auto& lane : segment.lanes) longest = std::max(longest, lane.size());
        Time clock_stop = segment.symbol_start(int64_t(longest));
        Time from = release_of(segment.start) + params.lock;

        while (from < clock_stop) {
            from = release_of(from);

            // Find the first alignment symbol on every lane
            std::array<size_t, RX_LANES> base{};
            bool found = true;
            for (int l = 0; l < RX_LANES && found; ++l) {
                size_t index = first_symbol_at(segment, from);
                const auto& lane = segment.lanes[l];
                while (index < lane.size() && !align_code(lane[index])) ++index;
                if (index >= lane.size()) found = false;
                base[l] = index;
            }
            if (!found) break;
            size_t low = *std::min_element(base.begin(), base.end());
            size_t high = *std::max_element(base.begin(), base.end());
            if (high - low > size_t(params.deskew_symbols)) {
                from = segment.symbol_start(int64_t(low) + 1);
                continue;
            }

            std::array<bool, RX_LANES> disparity{};
            for (int l = 0; l < RX_LANES; ++l)
                disparity[l] = segment.lanes[l][base[l]] != code_for(SYM_ALIGN, true, false);

            int good = 0;
            bool aligned = false;
            Time last_word = 0;
            Time restart = -1;
            for (int64_t period = 0;; ++period) {
                Time limit = std::min(clock_stop, reset_after(from));

                // Check the alignment column
                Time column_end = 0;
                bool complete = true;
                bool column_ok = true;
                for (int l = 0; l < RX_LANES; ++l) {
                    size_t index = base[l] + size_t(period * RX_PERIOD_SYMBOLS);
                    if (index >= segment.lanes[l].size() || segment.symbol_end(int64_t(index)) > limit) {
                        complete = false;
                        break;
                    }
                    column_end = std::max(column_end, segment.symbol_end(int64_t(index)));
                    bool error = false;
                    if (!is_align(segment.lanes[l][index], disparity[l], error)) column_ok = false;
                }

                if (!complete) {
                    if (aligned) {
                        bool by_reset = limit < clock_stop;
                        bool at_end = !by_reset && clock_stop + params.clock_detect >= end;
                        if (!at_end) {
                            // Mark the words that the image may still hold in its pipeline at the cut
                            Time window = by_reset ? params.reset_window : params.freeze_window;
                            for (auto it = result.items.rbegin(); it != result.items.rend(); ++it) {
                                if (it->kind != ItemKind::Sp && it->kind != ItemKind::Ee) break;
                                if (it->time - params.latency <= limit - window) break;
                                it->may_lack = true;
                            }

                            StreamWord drop;
                            drop.kind = ItemKind::Drop;
                            drop.cause = by_reset ? DropCause::Reset : DropCause::Clock;
                            drop.time = std::max(last_word, limit + (by_reset ? params.latency : params.clock_detect));

                            // Count the words that end just after a soft reset, which the image may still pass on
                            if (by_reset) {
                                for (int64_t p = std::max<int64_t>(0, period - 1); p <= period + 1; ++p) {
                                    for (int k = 0; k < RX_WORDS_PER_LANE_PERIOD; ++k) {
                                        Time group_end = 0;
                                        bool whole = true;
                                        for (int l = 0; l < RX_LANES; ++l) {
                                            size_t index = base[l] + size_t(p * RX_PERIOD_SYMBOLS + 1 + 4 * k);
                                            if (index + 4 > segment.lanes[l].size()) whole = false;
                                            else group_end = std::max(group_end, segment.symbol_end(int64_t(index) + 3));
                                        }
                                        if (!whole || group_end <= limit || group_end > limit + window) continue;
                                        for (int l = 0; l < RX_LANES; ++l) {
                                            size_t index = base[l] + size_t(p * RX_PERIOD_SYMBOLS + 1 + 4 * k);
                                            WordCheck check = check_word_either(segment.lanes[l], index);
                                            if (check.fault || check.idle) continue;
                                            if (check.word.kind == ItemKind::Ee) ++drop.may_follow_ee;
                                            else ++drop.may_follow_sp;
                                        }
                                    }
                                }
                            }
                            result.items.push_back(drop);
                            note(drop.time, std::string("drop ") + cause_name(drop.cause));
                        }

                        // The FIFO keeps what it holds when the clock stops, but words still
                        // in the receive pipeline never reach it. The pipeline depth is the
                        // RTL's, so an EE in flight at the stop is a timing edge.
                        if (!by_reset && !at_end) {
                            for (auto it = result.items.rbegin(); it != result.items.rend(); ++it) {
                                if (it->kind == ItemKind::Drop) continue;
                                if (it->time <= clock_stop) break;
                                if (it->kind == ItemKind::Ee)
                                    result.edges.push_back({it->time, "EE inside the receiver when the clock stopped"});
                            }
                        }
                    }
                    restart = limit < clock_stop ? release_of(limit) + params.lock : clock_stop;
                    break;
                }

                if (!column_ok) {
                    if (aligned) {
                        StreamWord drop;
                        drop.kind = ItemKind::Drop;
                        drop.cause = DropCause::Alignment;
                        drop.time = std::max(last_word, column_end + params.latency);
                        result.items.push_back(drop);
                        note(drop.time, "drop alignment");
                        restart = drop.time + params.reset_hold + params.lock;
                    } else {
                        restart = column_end;
                    }
                    break;
                }

                if (!aligned && ++good == ALIGN_COLUMNS) {
                    aligned = true;
                    StreamWord item;
                    item.kind = ItemKind::Aligned;
                    item.time = column_end + params.latency;
                    result.items.push_back(item);
                    note(item.time, "aligned");
                }

                // Check the words of the period lane by lane
                struct Slot {
                    WordCheck check;
                    Time end = 0;
                    bool complete = false;
                };
                std::array<std::array<Slot, RX_WORDS_PER_LANE_PERIOD>, RX_LANES> slots;
                for (int l = 0; l < RX_LANES; ++l) {
                    bool stop = false;
                    for (int k = 0; k < RX_WORDS_PER_LANE_PERIOD && !stop; ++k) {
                        size_t index = base[l] + size_t(period * RX_PERIOD_SYMBOLS + 1 + 4 * k);
                        Slot& slot = slots[l][k];
                        if (index + 4 > segment.lanes[l].size() || segment.symbol_end(int64_t(index) + 3) > limit)
                            break;
                        slot.complete = true;
                        slot.end = segment.symbol_end(int64_t(index) + 3);
                        slot.check = check_word(segment.lanes[l], index, disparity[l]);
                        if (slot.check.fault) stop = true;
                    }
                }

                // Deliver whole word groups in slot order up to the first fault or gap. A group
                // that holds a fault on any lane is discarded with the rest of the stream.
                bool fault = false;
                bool gap = false;
                for (int k = 0; k < RX_WORDS_PER_LANE_PERIOD && !fault && !gap; ++k) {
                    Time word_end = 0;
                    for (int l = 0; l < RX_LANES; ++l)
                        if (slots[l][k].complete) word_end = std::max(word_end, slots[l][k].end);
                    for (int l = 0; l < RX_LANES && !fault; ++l) {
                        const Slot& slot = slots[l][k];
                        if (!slot.complete) {
                            gap = true;
                            break;
                        }
                        if (slot.check.fault) {
                            fault = true;
                            if (aligned) {
                                StreamWord drop;
                                drop.kind = ItemKind::Drop;
                                drop.cause = slot.check.cause;
                                drop.time = std::max(last_word, slot.end + params.latency);
                                result.items.push_back(drop);
                                note(drop.time, std::string("drop ") + cause_name(drop.cause));
                                restart = drop.time + params.reset_hold + params.lock;
                            } else {
                                restart = slot.end;
                            }
                        }
                    }
                    if (fault || gap || !aligned) continue;
                    for (int l = 0; l < RX_LANES; ++l) {
                        const Slot& slot = slots[l][k];
                        if (slot.check.idle) continue;
                        StreamWord word = slot.check.word;
                        word.time = word_end + params.latency;
                        last_word = word.time;
                        result.items.push_back(word);
                    }
                }
                if (fault) break;
                if (gap) continue;
            }
            if (restart < 0) break;
            from = std::max(restart, from + 1);
        }
    }
    return result;
}

}  // namespace readout
