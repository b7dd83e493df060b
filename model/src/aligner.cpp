// Event aligner

#include "aligner.hpp"

#include <algorithm>
#include <limits>
#include <map>

namespace readout {

// aligner

namespace {

struct Cover {
    int64_t first = 0;
    int64_t last = 0;
    int64_t seq = 0;
    Time pins = 0;
    Time time = 0;
};

struct LinkRun {
    LinkState state = LinkState::Down;
    size_t next = 0;
    int64_t epoch = 0;
    int64_t covered = -1;
    int64_t next_reset = -1;
    bool parity = false;
    bool discarding = false;
    int64_t live_from = -1;
    int64_t last_ee = 0;
    Time aligned_time = 0;
    bool seen_ee = false;
    bool seen_closing = false;
    bool seen_parity = false;
    Time seen_since = 0;
    std::vector<Cover> covers;
    bool dropping = false;
    size_t drop_index = 0;
    size_t drop_record = 0;
    bool trailing = false;
    bool holding = false;
    int64_t hold_from = 0;

    int bxid(int64_t seq) const { return int(((seq - epoch) % ORBIT_BX + ORBIT_BX) % ORBIT_BX); }
};

struct SortSlot {
    int64_t seq = -1;
    std::vector<Sp> sps;
};

class Aligner {
public:
    Aligner(const std::array<std::vector<StreamWord>, LINKS>& items, const TimingUnit& timing,
            const AlignerParams& params, Time rx_latency)
        : items_(items), timing_(timing), params_(params), rx_latency_(rx_latency) {
        released_.fill(-1);

        // Index the next drop item and the next EE from every position
        for (int l = 0; l < LINKS; ++l) {
            size_t size = items_[l].size();
            next_drop_[l].assign(size + 1, size);
            next_ee_[l].assign(size + 1, size);
            for (size_t i = size; i-- > 0;) {
                next_drop_[l][i] = items_[l][i].kind == ItemKind::Drop ? i : next_drop_[l][i + 1];
                next_ee_[l][i] = items_[l][i].kind == ItemKind::Ee ? i : next_ee_[l][i + 1];
            }
            read_bx_[l].assign(size, -1);
            counted_[l].assign(size, false);
        }
    }

    AlignerResult run(int64_t event_count);

private:
    Time tick_time(int64_t n) const { return params_.bx_origin + params_.seq_latency + n * BX_FS; }
    int64_t seq_of(Time t) const {
        Time offset = t - params_.bx_origin - params_.seq_latency;
        return offset < 0 ? -1 : offset / BX_FS;
    }

    void edge(int64_t seq, const std::string& text) { result_.edges.push_back({seq, text}); }
    void log(int64_t seq, const std::string& text) {
        result_.log.push_back("seq " + std::to_string(seq) + ": " + text);
    }

    enum class SpUse { Late, Empty, Stored };

    void join_at_reset(int64_t n);
    bool process_item(int l, const StreamWord& item, int64_t n);
    SpUse take_sp(int l, uint32_t data, int64_t n);
    bool take_ee(int l, const StreamWord& item, int64_t n);
    void drop(int l, int64_t n, DropCause cause);
    void notice(int l, int64_t n, Time end);
    void flush(int l);
    void release_hold(int l);
    void finish_drain(int l, int64_t n);
    void trail(int l, int64_t n);
    void edge_cause(int64_t n, int l) {
        log(n, "link " + std::to_string(l) + " protocol error within 1 us of a receiver fault, either cause counts");
    }
    void release(int chip, int64_t upto);
    void close_ready(int64_t n);
    void word_bounds();

    const std::array<std::vector<StreamWord>, LINKS>& items_;
    const TimingUnit& timing_;
    AlignerParams params_;
    Time rx_latency_;
    std::array<LinkRun, LINKS> links_;
    std::array<std::vector<size_t>, LINKS> next_drop_;
    std::array<std::vector<size_t>, LINKS> next_ee_;
    std::array<bool, LINKS> waiting_{};
    std::array<std::array<SortSlot, SORT_SLOTS>, CHIPS> sort_;
    std::array<int64_t, CHIPS> released_{};
    std::map<int64_t, std::array<std::vector<Sp>, CHIPS>> fifo_;
    std::array<int, CHIPS> fifo_count_{};
    std::map<int64_t, bool> lost_;
    std::array<std::vector<int64_t>, LINKS> read_bx_;
    std::array<std::vector<bool>, LINKS> counted_;
    std::array<std::vector<int64_t>, LINKS> cuts_;
    std::array<int, LINKS> follow_sp_{};
    std::array<int, LINKS> follow_ee_{};
    int64_t next_close_ = 0;
    int64_t event_count_ = 0;
    AlignerResult result_;
};

void Aligner::join_at_reset(int64_t n) {
    for (int l = 0; l < LINKS; ++l) {
        LinkRun& link = links_[l];
        Time reset_time = tick_time(n);
        Time margin = Time(params_.edge_margin_bx) * BX_FS;

        // Flag an alignment that lands close to the reset
        if (link.state != LinkState::Live) {
            for (const StreamWord& item : items_[l])
                if (item.kind == ItemKind::Aligned && std::llabs(item.time - reset_time) < margin)
                    edge(n, "link " + std::to_string(l) + " aligned within the margin of a BX reset");
        }
        if (link.state != LinkState::Aligned) continue;

        // Join only when the epoch that ends here lasted long enough
        int64_t previous = timing_.epoch_start_before(n);
        if (n - previous < REJOIN_EPOCH_BX) {
            log(n, "link " + std::to_string(l) + " stays aligned, previous epoch of " + std::to_string(n - previous) +
                       " BX");
            release_hold(l);
            continue;
        }

        // Flag an EE read while aligned close to the reset, because the cycle
        // of the reset then decides whether the link has read an EE and
        // whether its last EE had the closing bit
        bool near = link.seen_ee && reset_time - link.seen_since < margin;
        for (size_t i = link.next; i < items_[l].size() && items_[l][i].time < reset_time + margin; ++i) {
            const StreamWord& item = items_[l][i];
            if (item.kind == ItemKind::Ee && (!link.seen_ee || unpack_ee_payload(item.data).closing != link.seen_closing))
                near = true;
        }
        if (near) edge(n, "link " + std::to_string(l) + " EE within the margin of the BX reset at which it joins");

        // Join only after an EE read while aligned
        if (!link.seen_ee) {
            log(n, "link " + std::to_string(l) + " stays aligned, no EE read");
            release_hold(l);
            continue;
        }

        // The words read next to a join count either way, unless the link holds them behind a closing EE read
        // well before the reset
        if (!link.seen_closing || n - link.hold_from < params_.word_early_bx) cuts_[l].push_back(n);

        link.state = LinkState::Live;
        link.epoch = n;
        link.covered = n - 1;
        link.next_reset = timing_.next_reset_after(n);
        link.discarding = !link.seen_closing;
        if (link.seen_closing) link.parity = !link.seen_parity;
        link.live_from = n;
        link.last_ee = n;
        link.holding = false;
        if (link.seen_closing && n - link.hold_from >= CLOSING_HOLD_BX - 1)
            edge(n, "link " + std::to_string(l) + " joins " + std::to_string(n - link.hold_from) +
                        " BX after its closing EE, at the end of the hold");
        ++result_.counters.joins[l];

        log(n, "link " + std::to_string(l) + (link.discarding ? " live" : " live, feeding after its closing EE"));
    }
}

// A closing EE read while aligned holds the link's words until the next BX
// reset, for at most 16 BX. It is stale after that, or after a BX reset at
// which the link does not join, and the link then discards words up to its
// next closing EE.
void Aligner::release_hold(int l) {
    LinkRun& link = links_[l];
    if (!link.holding) return;
    link.holding = false;
    link.seen_closing = false;
}

void Aligner::release(int chip, int64_t upto) {
    for (SortSlot& slot : sort_[chip]) {
        if (slot.seq < 0 || slot.seq > upto) continue;
        auto& target = fifo_[slot.seq][chip];
        for (const Sp& sp : slot.sps) {
            if (fifo_count_[chip] >= CHIP_FIFO_DEPTH) {
                ++result_.counters.sp_overflow;
                lost_[slot.seq] = true;
                continue;
            }
            target.push_back(sp);
            ++fifo_count_[chip];
        }
        result_.counters.max_fifo = std::max(result_.counters.max_fifo, fifo_count_[chip]);
        if (fifo_count_[chip] > params_.fifo_edge)
            edge(slot.seq, "chip " + std::to_string(chip) + " FIFO above the margin");
        slot.seq = -1;
        slot.sps.clear();
    }
    released_[chip] = std::max(released_[chip], upto);
}

Aligner::SpUse Aligner::take_sp(int l, uint32_t data, int64_t n) {
    LinkRun& link = links_[l];
    SpWord word = unpack_sp_word(data);

    // Map the BXID to the first matching BX after the covered one
    int base = link.bxid(link.covered);
    int distance = 1;
    while (distance <= ORBIT_BX && ((base + distance) % ORBIT_BX) % 512 != word.bxid_low) ++distance;
    int64_t seq = link.covered + distance;

    // An SP beyond a BX reset that the timing unit has already taken cannot belong to this epoch, unless the
    // flywheel made that reset and the front end did not see one
    bool beyond = link.next_reset >= 0 && link.next_reset <= n && seq >= link.next_reset &&
                  !timing_.flywheel_at(link.next_reset);
    if (distance > EE_MAX_STEP || beyond) {
        ++result_.counters.late_hits[l];
        return SpUse::Late;
    }

    if (word.hitmap == 0) {
        ++result_.counters.sp_empty;
        return SpUse::Empty;
    }

    // Discard an SP far ahead of the local count, which would release events early
    int64_t ahead = seq - n;
    if (ahead > AHEAD_LIMIT - params_.edge_margin_bx && ahead < AHEAD_LIMIT + params_.edge_margin_bx)
        edge(n, "link " + std::to_string(l) + " SP " + std::to_string(ahead) +
                    " BX ahead of the local count, within the margin of the ahead check");
    if (ahead >= AHEAD_LIMIT) {
        ++result_.counters.late_hits[l];
        return SpUse::Late;
    }

    // A link that counts for no later event stores nothing
    if (link.trailing) return SpUse::Empty;

    Sp sp = core_sp(word, l, (params_.flip >> (CHIPS_PER_LINK * l + word.chip)) & 1);
    int chip = sp.chip;

    // An SP behind its own chip's release point lost its event slot
    if (seq <= released_[chip]) {
        ++result_.counters.late_hits[l];
        lost_[seq] = true;
        return SpUse::Late;
    }

    release(chip, seq - SORT_SLOTS);
    SortSlot& slot = sort_[chip][seq % SORT_SLOTS];
    slot.seq = seq;
    if (int(slot.sps.size()) >= SORT_SLOT_SPS) {
        ++result_.counters.sp_overflow;
        lost_[seq] = true;
        return SpUse::Stored;
    }
    slot.sps.push_back(sp);
    return SpUse::Stored;
}

// Returns false while the EE waits for the local sequence number. The
// arrival checks run once, in the BX in which the EE reaches the head of the
// link's queue.
bool Aligner::take_ee(int l, const StreamWord& item, int64_t n) {
    LinkRun& link = links_[l];
    EePayload payload = unpack_ee_payload(item.data);

    if (link.trailing) return true;

    // Skip old-epoch words until the closing EE
    if (link.discarding) {
        if (payload.closing) {
            link.discarding = false;
            link.parity = !payload.epoch;
            link.last_ee = n;
            log(n, "link " + std::to_string(l) + " closing EE seen");
        }
        return true;
    }

    int distance = ((int(payload.bxid) - link.bxid(link.covered)) % ORBIT_BX + ORBIT_BX) % ORBIT_BX;
    int64_t target = link.covered + distance;

    // Check the EE on arrival
    if (!waiting_[l]) {
        if (payload.epoch != link.parity || distance > EE_MAX_STEP || payload.bxid >= ORBIT_BX) {
            drop(l, n, DropCause::Protocol);
            return true;
        }
        int64_t ahead = target - n;
        if (distance > 0 && ahead > -params_.edge_margin_bx && ahead < EE_AHEAD_LIMIT + params_.edge_margin_bx)
            edge(n, "link " + std::to_string(l) + " EE " + std::to_string(ahead) +
                        " BX ahead of the local count, within the margin of the arrival check");
        if (ahead >= EE_AHEAD_LIMIT) {
            log(n, "link " + std::to_string(l) + " EE for seq " + std::to_string(target) + " arrived " +
                       std::to_string(ahead) + " BX ahead");
            drop(l, n, DropCause::Protocol);
            return true;
        }
    }
    if (distance > 0 && n <= target) return false;

    // Check the stall window before the EE restarts it
    int64_t gap = n - link.last_ee;
    if (gap >= params_.stall_bx - params_.edge_margin_bx)
        edge(n, "link " + std::to_string(l) + " EE gap of " + std::to_string(gap) + " BX near the stall limit");
    link.last_ee = n;

    // Go on in the epoch through a flywheel epoch start that the front end did not see
    while (link.next_reset >= 0 && target >= link.next_reset && !payload.closing &&
           timing_.flywheel_at(link.next_reset)) {
        log(n, "link " + std::to_string(l) + " goes on through the flywheel epoch start at " +
                   std::to_string(link.next_reset));
        link.next_reset = timing_.next_reset_after(link.next_reset);
    }

    // A closing EE must cover the BX before the next local BX reset, and no EE may cover that reset
    bool reaches_reset = link.next_reset >= 0 && target >= link.next_reset;
    bool closes = link.next_reset >= 0 && target == link.next_reset - 1;
    if (reaches_reset || (payload.closing && !closes)) {
        drop(l, n, DropCause::Protocol);
        return true;
    }

    if (distance > 0) {
        link.covers.push_back(
            {link.covered + 1, target, n, item.time - rx_latency_, std::max(item.time, tick_time(n))});
        link.covered = target;
        release(CHIPS_PER_LINK * l, target);
        release(CHIPS_PER_LINK * l + 1, target);
    }

    // Move to the next epoch on its closing EE
    if (payload.closing) {
        link.epoch = link.next_reset;
        link.parity = !link.parity;
        link.next_reset = timing_.next_reset_after(link.epoch);
    }
    return true;
}

void Aligner::drop(int l, int64_t n, DropCause cause) {
    LinkRun& link = links_[l];

    // A stall or backstop drop falls after the words read in its BX, by the local count
    if (cause == DropCause::Stall && link.state == LinkState::Live) cuts_[l].push_back(n + 1);

    if (link.dropping) {
        finish_drain(l, n);
        return;
    }
    if (link.state != LinkState::Live) {
        link.state = LinkState::Down;
        return;
    }
    link.state = LinkState::Down;
    ++result_.counters.drops[l];
    result_.drops.push_back({l, n, tick_time(n), cause, link.covered});

    // A receiver fault close behind a protocol error may reach the aligner
    // first as a notice, so either cause may be counted
    if (cause == DropCause::Protocol) {
        size_t marker = next_drop_[l][std::min(link.next, items_[l].size())];
        if (marker < items_[l].size() && items_[l][marker].time < tick_time(n) + EITHER_CAUSE_FS) {
            result_.drops.back().either = items_[l][marker].cause;
            edge_cause(n, l);
        }
    }
    log(n, "link " + std::to_string(l) + " dropped (" + cause_name(cause) + "), covered up to " +
               std::to_string(link.covered));
    flush(l);
}

// Empty the sort slots of both chips that hold events the link never covered.
// Chip FIFO entries of those events stay until the event closes, which
// discards them because the link is missing.
void Aligner::flush(int l) {
    for (int c = 0; c < CHIPS_PER_LINK; ++c) {
        for (SortSlot& slot : sort_[CHIPS_PER_LINK * l + c]) {
            if (slot.seq > links_[l].covered) {
                slot.seq = -1;
                slot.sps.clear();
            }
        }
    }
}

// The receiver's drop notice overtakes the words queued ahead of its marker.
// The drop counts at once, and the queued words up to the last EE before the
// marker are still used.
void Aligner::notice(int l, int64_t n, Time end) {
    LinkRun& link = links_[l];
    if (link.state != LinkState::Live || link.dropping) return;
    size_t marker = next_drop_[l][link.next];
    if (marker >= items_[l].size() || items_[l][marker].time >= end) return;

    DropCause cause = items_[l][marker].cause;
    link.dropping = true;
    link.drop_index = marker;
    link.drop_record = result_.drops.size();
    ++result_.counters.drops[l];
    result_.drops.push_back({l, n, tick_time(n), cause, link.covered});
    log(n, "link " + std::to_string(l) + " dropped (" + cause_name(cause) + "), covered up to " +
               std::to_string(link.covered) + " by its notice, queued words still read");
    if (next_ee_[l][link.next] >= marker) trail(l, n);
}

// Stop counting for later events once the last EE before the marker is processed
void Aligner::trail(int l, int64_t n) {
    LinkRun& link = links_[l];
    link.trailing = true;
    result_.drops[link.drop_record].covered = link.covered;
    log(n, "link " + std::to_string(l) + " counts for no event after " + std::to_string(link.covered));
}

// Take a dropping link Down at its marker, at the end of a frozen FIFO, or
// at a protocol error or the backstop on its queued words
void Aligner::finish_drain(int l, int64_t n) {
    LinkRun& link = links_[l];
    link.dropping = false;
    link.trailing = false;
    link.state = LinkState::Down;
    waiting_[l] = false;
    result_.drops[link.drop_record].covered = link.covered;
    log(n, "link " + std::to_string(l) + " down after its queued words, covered up to " +
               std::to_string(link.covered));
    flush(l);
}

bool Aligner::process_item(int l, const StreamWord& item, int64_t n) {
    LinkRun& link = links_[l];
    switch (item.kind) {
    case ItemKind::Aligned:
        if (link.state == LinkState::Down) {
            link.state = LinkState::Aligned;
            link.aligned_time = item.time;
            link.seen_ee = false;
            link.seen_closing = false;
            log(n, "link " + std::to_string(l) + " aligned");
        }
        return true;
    case ItemKind::Drop:
        if (link.state == LinkState::Live) {
            follow_sp_[l] += item.may_follow_sp;
            follow_ee_[l] += item.may_follow_ee;
        }
        drop(l, n, item.cause);
        return true;
    case ItemKind::Sp:
        read_bx_[l][link.next] = n;
        if (link.state == LinkState::Live) {
            ++result_.counters.sp_words[l];
            counted_[l][link.next] = true;
        }
        if (link.state == LinkState::Live && !link.discarding) take_sp(l, item.data, n);
        return true;
    case ItemKind::Ee: {
        if (!waiting_[l]) read_bx_[l][link.next] = n;
        if (!waiting_[l] && link.state == LinkState::Live) {
            ++result_.counters.ee_words[l];
            counted_[l][link.next] = true;
        }
        if (link.state != LinkState::Live) {
            if (link.state == LinkState::Aligned) {
                EePayload payload = unpack_ee_payload(item.data);
                if (!link.seen_ee || payload.closing != link.seen_closing) link.seen_since = item.time;
                link.seen_ee = true;
                link.seen_closing = payload.closing;
                link.seen_parity = payload.epoch;
                if (payload.closing) {
                    link.holding = true;
                    link.hold_from = n;
                }
            }
            waiting_[l] = false;
            return true;
        }
        bool done = take_ee(l, item, n);
        waiting_[l] = !done;
        return done;
    }
    }
    return true;
}

void Aligner::close_ready(int64_t n) {
    while (next_close_ < event_count_ && next_close_ < n) {
        int64_t s = next_close_;
        bool counted = false;
        bool open = false;
        for (const LinkRun& link : links_) {
            if (link.state != LinkState::Live || link.trailing || link.live_from > s) continue;
            counted = true;
            if (link.covered < s) open = true;
        }

        // Drop the links that still hold the oldest event at the age backstop
        if (open && n - s < params_.backstop_bx) return;
        if (open) {
            for (int l = 0; l < LINKS; ++l) {
                const LinkRun& link = links_[l];
                if (link.state == LinkState::Live && !link.trailing && link.live_from <= s && link.covered < s)
                    drop(l, n, DropCause::Stall);
            }
            ++result_.counters.backstop_closes;
            edge(s, "event closed by the age backstop");
        }

        AlignedEvent event;
        event.seq = s;
        event.bxid = timing_.bxid(s);
        event.epoch_start = timing_.epoch_start(s);
        event.close_seq = n;
        int64_t waited = -1;
        Time waited_time = tick_time(s + 1);
        bool any_present = false;
        auto& released = fifo_[s];
        for (int l = 0; l < LINKS; ++l) {
            const Cover* cover = nullptr;
            for (auto it = links_[l].covers.rbegin(); it != links_[l].covers.rend(); ++it) {
                if (it->first <= s && it->last >= s) {
                    cover = &*it;
                    break;
                }
                if (it->last < s) break;
            }
            bool present = cover != nullptr;
            if (!present) {
                event.missing |= uint8_t(1 << l);
            } else {
                any_present = true;
                waited = std::max(waited, cover->seq);
                waited_time = std::max(waited_time, cover->time);
                event.last_ee_pins = std::max(event.last_ee_pins, cover->pins);
            }
            for (int c = 0; c < CHIPS_PER_LINK; ++c) {
                int chip = CHIPS_PER_LINK * l + c;
                if (present) event.chips[chip] = released[chip];
                fifo_count_[chip] -= int(released[chip].size());
                SortSlot& slot = sort_[chip][s % SORT_SLOTS];
                if (slot.seq == s) {
                    slot.seq = -1;
                    slot.sps.clear();
                }
            }
        }
        fifo_.erase(s);
        // An event that a link covered carries data, even if every link was dropped before it closed
        event.ftype = counted || any_present ? FTYPE_DATA : FTYPE_NO_LINK;
        event.close_time = tick_time(n);
        if (any_present && waited >= 0) {
            event.close_seq = waited;
            event.close_time = waited_time;
        }
        event.lost = lost_.count(s) && lost_[s];
        lost_.erase(s);
        result_.events.push_back(std::move(event));
        ++next_close_;
    }
}

AlignerResult Aligner::run(int64_t event_count) {
    event_count_ = event_count;
    int64_t limit = event_count + 4 * STALL_BX + 4000;
    if (params_.last_tick >= 0) limit = std::min(limit, params_.last_tick + 1);
    for (int64_t n = 0; n < limit && next_close_ < event_count_; ++n) {
        if (timing_.bx_reset_at(n) && !timing_.flywheel_at(n)) join_at_reset(n);

        // Read every word that reached the aligner during this BX
        Time end = tick_time(n + 1);
        for (int l = 0; l < LINKS; ++l) {
            LinkRun& link = links_[l];

            // End a closing-EE hold after 16 BX
            if (link.holding && link.state == LinkState::Aligned && n - link.hold_from >= CLOSING_HOLD_BX) {
                if (timing_.bx_reset_at(n + 1))
                    edge(n, "link " + std::to_string(l) + " closing-EE hold ends one BX before a BX reset");
                release_hold(l);
            }

            while (link.next < items_[l].size() && items_[l][link.next].time < end) {
                if (link.state == LinkState::Aligned && link.holding) break;
                if (link.dropping && !link.trailing && next_ee_[l][link.next] >= link.drop_index) trail(l, n);
                if (!process_item(l, items_[l][link.next], n)) break;
                ++link.next;
            }
            notice(l, n, end);
        }

        // Drop a live link that sent no EE for too long
        for (int l = 0; l < LINKS; ++l) {
            LinkRun& link = links_[l];
            if (link.state != LinkState::Live || link.dropping || n - link.last_ee < params_.stall_bx) continue;
            for (size_t i = link.next; i < items_[l].size(); ++i) {
                if (items_[l][i].kind != ItemKind::Ee) continue;
                if (seq_of(items_[l][i].time) < n + params_.edge_margin_bx)
                    edge(n, "link " + std::to_string(l) + " EE arrives within the margin of its stall drop");
                break;
            }
            drop(l, n, DropCause::Stall);
        }

        close_ready(n);
    }
    if (next_close_ < event_count_)
        log(next_close_, "events from here were not closed before the end of the run");
    word_bounds();
    return std::move(result_);
}

// Widen SP_WORDS and EE_WORDS by the words that the image may count the other
// way: those read within the early and late windows of a join or a stall
// drop, those that may stay in the receive pipeline at a clock stop or soft
// reset, and those that may still pass a soft reset
void Aligner::word_bounds() {
    AlignerCounters& counters = result_.counters;
    for (int l = 0; l < LINKS; ++l) {
        int sp_low = counters.sp_words[l], sp_high = sp_low;
        int ee_low = counters.ee_words[l], ee_high = ee_low;
        for (size_t i = 0; i < items_[l].size(); ++i) {
            const StreamWord& item = items_[l][i];
            int64_t read = read_bx_[l][i];
            if (read < 0 || (item.kind != ItemKind::Sp && item.kind != ItemKind::Ee)) continue;
            bool either = false;
            for (int64_t cut : cuts_[l])
                either = either || (read >= cut - params_.word_late_bx && read < cut + params_.word_early_bx);
            bool ee = item.kind == ItemKind::Ee;
            if (counted_[l][i] && (either || item.may_lack)) --(ee ? ee_low : sp_low);
            else if (!counted_[l][i] && either) ++(ee ? ee_high : sp_high);
        }
        counters.sp_words_low[l] = sp_low;
        counters.sp_words_high[l] = sp_high + follow_sp_[l];
        counters.ee_words_low[l] = ee_low;
        counters.ee_words_high[l] = ee_high + follow_ee_[l];
    }
}

}  // namespace

AlignerResult align_events(const std::array<std::vector<StreamWord>, LINKS>& items, const TimingUnit& timing,
                           int64_t event_count, const AlignerParams& params, Time rx_latency) {
    Aligner aligner(items, timing, params, rx_latency);
    return aligner.run(event_count);
}

}  // namespace readout
