// Link layer and system model tests

#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "case.hpp"
#include "codec8b10b.hpp"
#include "system.hpp"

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

static const char* CONFIG = "model/config/generated_events.cfg";

// Words of a front end with a few SPs a BX and EEs every 32 BX. The default
// load is above the link rate, so words queue up. A sparse front end sends one
// SP per chip in every sparse-th BX on average and keeps up with its BXs.
static std::vector<StreamWord> traffic(int bx_count, uint64_t seed, const std::vector<int>& bx_resets = {},
                                       int sparse = 0) {
    Random random(seed);
    std::vector<std::array<std::vector<FrontEndSp>, 2>> sps(static_cast<size_t>(bx_count));
    for (int bx = 100; bx < bx_count; ++bx) {
        for (int chip = 0; chip < 2; ++chip) {
            int count = sparse > 0 ? int(random.below(sparse) == 0) : random.below(3);
            for (int i = 0; i < count; ++i) {
                FrontEndSp sp;
                sp.word.column = uint8_t(random.below(128));
                sp.word.row = uint8_t(random.below(64));
                sp.word.hitmap = uint8_t(1 + random.below(255));
                sp.hold = random.below(16);
                sps[size_t(bx)][size_t(chip)].push_back(sp);
            }
        }
    }
    return front_end_words(sps, bx_resets, FrontEndParams());
}

static std::vector<std::pair<ItemKind, uint32_t>> contents(const std::vector<StreamWord>& words) {
    std::vector<std::pair<ItemKind, uint32_t>> out;
    for (const StreamWord& word : words)
        if (word.kind == ItemKind::Sp || word.kind == ItemKind::Ee) out.push_back({word.kind, word.data});
    return out;
}

static const StreamWord* first_of(const RxResult& rx, ItemKind kind) {
    for (const StreamWord& item : rx.items)
        if (item.kind == kind) return &item;
    return nullptr;
}

static int count_of(const RxResult& rx, ItemKind kind) {
    int count = 0;
    for (const StreamWord& item : rx.items) count += item.kind == kind;
    return count;
}

// Lane and first symbol of a transmitted word. Words that share a slot time
// take lanes 0, 1 and 2 in order.
static std::pair<int, size_t> word_place(const TxResult& sent, size_t index) {
    size_t first = index;
    while (first > 0 && sent.sent[first - 1] == sent.sent[index]) --first;
    Time symbol = BITS_PER_SYMBOL * sent.segment.bit_period;
    return {int(index - first), size_t((sent.sent[index] - sent.segment.start) / symbol)};
}

static int64_t seq_at(Time time, const AlignerParams& params) {
    return (time - params.bx_origin - params.seq_latency) / BX_FS;
}

int main() {
    const int bx_count = 4000;
    const Time end = Time(bx_count) * BX_FS;
    std::vector<StreamWord> words = traffic(bx_count, 5);
    TxResult sent = transmit_link(words, 0, NOMINAL_BIT_FS, end);
    RxParams rx;

    std::printf("system: link layer round trip\n");
    {
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        RxResult result = receive_link(link, {}, end, rx);
        const StreamWord* aligned = first_of(result, ItemKind::Aligned);
        Time period = Time(RX_PERIOD_SYMBOLS) * BITS_PER_SYMBOL * NOMINAL_BIT_FS;
        check(aligned && aligned->time > 64 * period && aligned->time < 66 * period + rx.lock + rx.latency,
              "aligned after 64 good alignment columns");
        std::vector<StreamWord> after;
        for (size_t i = 0; i < words.size(); ++i)
            if (sent.sent[i] >= aligned->time - rx.latency) after.push_back(words[i]);
        std::vector<StreamWord> got;
        for (const StreamWord& item : result.items)
            if (item.kind == ItemKind::Sp || item.kind == ItemKind::Ee) got.push_back(item);
        check(!after.empty() && contents(got) == contents(after), "every word sent after alignment is received in order");
        check(count_of(result, ItemKind::Drop) == 0, "no drop on a clean link");
    }

    std::printf("system: symbol faults drop the link behind the last good word\n");
    struct FaultCase {
        FaultKind kind;
        DropCause cause;
        Time limit;
    };
    for (const FaultCase& fault_case : {FaultCase{FaultKind::CodeError, DropCause::Code, 1000 * FS_PER_NS},
                                        FaultCase{FaultKind::DisparityError, DropCause::Disparity, 1000 * FS_PER_NS},
                                        FaultCase{FaultKind::LaneSlip, DropCause::Alignment, 1000 * FS_PER_NS},
                                        FaultCase{FaultKind::ClockStop, DropCause::Clock, 1000 * FS_PER_NS}}) {
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        Fault fault;
        fault.kind = fault_case.kind;
        fault.lane = 1;
        fault.time = 50000 * FS_PER_NS;
        fault.duration = 3000 * FS_PER_NS;
        Time at = apply_fault(link, fault);
        RxResult result = receive_link(link, {}, end, rx);
        const StreamWord* drop = first_of(result, ItemKind::Drop);
        std::string name = fault_name(fault.kind);
        check(drop && drop->cause == fault_case.cause, name + " gives a drop with its cause");
        check(drop && drop->time >= at && drop->time - at < fault_case.limit, name + " seen within 1 us");

        // Every word sent after alignment and before the fault reaches the aligner
        const StreamWord* aligned = first_of(result, ItemKind::Aligned);
        std::vector<StreamWord> got;
        for (const StreamWord& item : result.items) {
            if (&item == drop) break;
            if (item.kind == ItemKind::Sp || item.kind == ItemKind::Ee) got.push_back(item);
        }
        std::vector<StreamWord> before;
        for (size_t i = 0; aligned && i < words.size(); ++i)
            if (sent.sent[i] >= aligned->time - rx.latency && sent.sent[i] < at) before.push_back(words[i]);
        bool clean = got.size() <= before.size() && got.size() + 3 >= before.size();
        for (size_t index = 0; clean && index < got.size(); ++index) clean = got[index].data == before[index].data;
        if (fault.kind != FaultKind::LaneSlip)
            check(clean, name + ": words before the fault are used");
        check(count_of(result, ItemKind::Aligned) == 2, name + ": the receiver aligns again after the drop");
    }

    std::printf("system: receive-domain reset\n");
    {
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        RxResult result = receive_link(link, {{50000 * FS_PER_NS, 51000 * FS_PER_NS}}, end, rx);
        const StreamWord* drop = first_of(result, ItemKind::Drop);
        check(drop && drop->cause == DropCause::Reset, "reset of a live link gives a drop with cause reset");
        check(count_of(result, ItemKind::Aligned) == 2, "link aligns again after the reset");
    }

    std::printf("system: a word group that holds a code error is discarded whole\n");
    for (int lane : {2, 1}) {
        // Find a group with words on every lane, well after alignment
        Time symbol = BITS_PER_SYMBOL * NOMINAL_BIT_FS;
        size_t first = 0;
        for (size_t i = 2; i < words.size(); ++i)
            if (sent.sent[i] > 50000 * FS_PER_NS && sent.sent[i - 2] == sent.sent[i] && (i < 3 || sent.sent[i - 3] != sent.sent[i])) {
                first = i - 2;
                break;
            }
        Time group = sent.sent[first];
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        Fault fault;
        fault.kind = FaultKind::CodeError;
        fault.lane = lane;
        fault.time = group + 2 * symbol;
        apply_fault(link, fault);
        RxResult result = receive_link(link, {}, end, rx);
        const StreamWord* drop = first_of(result, ItemKind::Drop);
        std::vector<StreamWord> got;
        for (const StreamWord& item : result.items)
            if ((item.kind == ItemKind::Sp || item.kind == ItemKind::Ee) && drop && item.time <= drop->time)
                got.push_back(item);
        bool whole_before = !got.empty();
        size_t count = 0;
        for (size_t i = 0; i < first; ++i) {
            if (got.empty() || sent.sent[i] < got.front().time - rx.latency - 4 * symbol) continue;
            whole_before = whole_before && count < got.size() && got[count].data == words[i].data;
            ++count;
        }
        check(first > 0 && drop && drop->cause == DropCause::Code, "code error on lane " + std::to_string(lane) + " drops the link");
        check(whole_before && count == got.size(),
              "lane " + std::to_string(lane) + ": every group before the faulty one arrives, and no word of the faulty group");
    }

    std::printf("system: words near a clock stop or soft reset may stay in the receive pipeline\n");
    {
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        Fault fault;
        fault.kind = FaultKind::ClockStop;
        fault.time = 50000 * FS_PER_NS;
        fault.duration = 3000 * FS_PER_NS;
        apply_fault(link, fault);
        RxResult result = receive_link(link, {}, end, rx);
        Time stop = link.segments[0].symbol_start(int64_t(link.segments[0].lanes[0].size()));
        int marked = 0;
        bool placed = true;
        for (const StreamWord& item : result.items) {
            if (item.kind != ItemKind::Sp && item.kind != ItemKind::Ee) continue;
            Time pins = item.time - rx.latency;
            if (pins > stop) continue;
            marked += item.may_lack;
            placed = placed && item.may_lack == (pins > stop - rx.freeze_window && pins <= stop);
        }
        check(marked > 0 && placed, "clock stop: exactly the words that end within 25 receive cycles of it may be lacking");
    }
    for (Time shift : {-FS_PER_NS, FS_PER_NS}) {
        // Cut one group boundary just after or just before a reset
        Time symbol = BITS_PER_SYMBOL * NOMINAL_BIT_FS;
        size_t index = 0;
        while (index < words.size() && sent.sent[index] < 50000 * FS_PER_NS) ++index;
        Time group_end = sent.sent[index] + 4 * symbol;
        Time reset = group_end + shift;
        LinkStimulus link;
        link.segments.push_back(sent.segment);
        RxResult result = receive_link(link, {{reset, reset + 1000 * FS_PER_NS}}, end, rx);
        const StreamWord* drop = first_of(result, ItemKind::Drop);
        int lacking = 0, expect_lacking = 0, expect_following = 0;
        for (const StreamWord& item : result.items) lacking += item.may_lack;
        for (size_t i = 0; i < words.size(); ++i) {
            Time word_end = sent.sent[i] + 4 * symbol;
            if (word_end > reset - rx.reset_window && word_end <= reset) ++expect_lacking;
            if (word_end > reset && word_end <= reset + rx.reset_window) ++expect_following;
        }
        int following = drop ? drop->may_follow_sp + drop->may_follow_ee : -1;
        std::string name = shift < 0 ? "reset just before a group ends" : "reset just after a group ends";
        check(drop && drop->cause == DropCause::Reset && expect_lacking + expect_following > 0, name + ": a reset drop");
        check(lacking == expect_lacking && following == expect_following,
              name + ": " + std::to_string(lacking) + " words may be lacking and " + std::to_string(following) +
                  " may follow, " + std::to_string(expect_lacking) + " and " + std::to_string(expect_following) +
                  " expected");
    }

    std::printf("system: stimulus file round trip\n");
    CaseDef def;
    std::string error;
    GeneratorConfig config = GeneratorConfig::load(CONFIG);
    check(load_case("tests/cases/top/baseline.case", def, error), "baseline case loads");
    def.flip = 0x5A;
    std::vector<Event> truth;
    Stimulus stimulus = build_stimulus(def, config, &truth);
    std::string path = "/tmp/test_system_stimulus.txt";
    Stimulus again;
    check(write_stimulus(path, stimulus) && read_stimulus(path, again, error), "stimulus written and read back");
    check(again.fast_commands == stimulus.fast_commands && again.flip == stimulus.flip &&
              again.links[3].segments[0].lanes[2] == stimulus.links[3].segments[0].lanes[2] &&
              again.end == stimulus.end,
          "stimulus read back unchanged");
    {
        std::FILE* file = std::fopen(path.c_str(), "a");
        std::fputs("garbage\n", file);
        std::fclose(file);
        check(!read_stimulus(path, again, error), "trailing garbage is refused");
    }

    std::printf("system: events against the generated SPs, chips flipped\n");
    SystemParams params;
    SystemResult result = run_system(stimulus, params);
    int compared = 0;
    int wrong = 0;
    for (const EventRecord& record : result.events) {
        const AlignedEvent& event = record.event;
        if (event.missing != 0 || event.seq < def.bx_resets[0]) continue;
        for (int chip = 0; chip < CHIPS; ++chip) {
            auto key = [](const Sp& sp) { return (sp.column << 16) | (sp.row << 8) | sp.hitmap; };
            std::vector<int> model, generated;
            for (const Sp& sp : event.chips[size_t(chip)]) model.push_back(key(sp));
            for (const Sp& sp : truth[size_t(event.seq)].chips[size_t(chip)].sps) generated.push_back(key(sp));
            std::sort(model.begin(), model.end());
            std::sort(generated.begin(), generated.end());
            if (model != generated) ++wrong;
        }
        ++compared;
    }
    check(compared > 300 && wrong == 0,
          "every chip of " + std::to_string(compared) + " events holds the generated SPs (" + std::to_string(wrong) +
              " differ)");
    check(result.edges.empty(), "no timing edge in the baseline case");

    std::printf("system: output lanes decode to the expected words\n");
    for (int m = 0; m < OUT_LINKS; ++m) {
        ReceiverResult received = receive_output(result.eras[0].lanes[size_t(m)]);
        size_t next = 0;
        int mismatches = 0;
        for (const ReceivedEvent& event : received.events) {
            while (next < result.events.size() && result.events[next].outcome.link != m) ++next;
            if (next >= result.events.size()) break;
            const EventOutcome& outcome = result.events[next++].outcome;
            if (event.header != outcome.header || event.clusters != outcome.clusters) ++mismatches;
        }
        check(received.errors.empty() && mismatches == 0 && received.events.size() > 900,
              "output link " + std::to_string(m) + " carries the expected events");
    }

    std::printf("system: a code error on link 2\n");
    {
        CaseDef fault_def;
        check(load_case("tests/cases/top/code_error.case", fault_def, error), "code error case loads");
        Stimulus fault_stimulus = build_stimulus(fault_def, config);
        SystemResult fault_result = run_system(fault_stimulus, params);
        const AlignerResult& aligned = fault_result.eras[0].aligned;
        check(aligned.drops.size() == 1 && aligned.drops[0].link == 2 && aligned.drops[0].cause == DropCause::Code,
              "one code drop of link 2");
        int64_t covered = aligned.drops.empty() ? 0 : aligned.drops[0].covered;
        bool missing_after = true;
        bool present_before = true;
        for (const EventRecord& record : fault_result.events) {
            const AlignedEvent& event = record.event;
            if (event.seq > covered) missing_after = missing_after && (event.missing & 4) && event.chips[4].empty() &&
                                                     event.chips[5].empty();
            else if (event.seq > 1720) present_before = present_before && !(event.missing & 4);
        }
        check(missing_after, "events after the last covered one miss link 2 and its chips");
        check(present_before, "events up to the last covered one keep link 2");
    }

    // The front end joins at a BX reset at BX 1500, after the link has aligned
    const std::vector<int> join = {1500};
    std::vector<StreamWord> joined = traffic(bx_count, 7, join, 4);
    TxResult joined_sent = transmit_link(joined, 0, NOMINAL_BIT_FS, end);
    TimingUnit join_timing;
    join_timing.bx_resets = {1500};
    AlignerParams join_params;
    Time symbol = BITS_PER_SYMBOL * NOMINAL_BIT_FS;

    std::printf("system: a stopped clock freezes the FIFO, which the aligner drains before the drop\n");
    {
        // Stop the clock right behind an EE, so the EE is still inside the receiver
        size_t target = 0;
        for (size_t i = 0; i < joined.size(); ++i)
            if (joined[i].kind == ItemKind::Ee && joined_sent.sent[i] > 50000 * FS_PER_NS) {
                target = i;
                break;
            }
        Time ee_end = joined_sent.sent[target] + 4 * symbol;
        LinkStimulus link;
        link.segments.push_back(joined_sent.segment);
        Fault fault;
        fault.kind = FaultKind::ClockStop;
        fault.time = ee_end;
        fault.duration = 3000 * FS_PER_NS;
        Time at = apply_fault(link, fault);
        RxResult result = receive_link(link, {}, end, rx);

        std::vector<StreamWord> before;
        const StreamWord* aligned = first_of(result, ItemKind::Aligned);
        for (size_t i = 0; aligned && i < joined.size(); ++i)
            if (joined_sent.sent[i] >= aligned->time - rx.latency && joined_sent.sent[i] + 4 * symbol <= at)
                before.push_back(joined[i]);
        std::vector<StreamWord> got;
        const StreamWord* drop = nullptr;
        for (const StreamWord& item : result.items) {
            if (item.kind == ItemKind::Drop) {
                drop = &item;
                break;
            }
            if (item.kind == ItemKind::Sp || item.kind == ItemKind::Ee) got.push_back(item);
        }
        check(at == ee_end && drop && drop->cause == DropCause::Clock && drop->time - at < 1000 * FS_PER_NS,
              "clock stop gives a clock drop within 1 us");
        check(!before.empty() && contents(got) == contents(before),
              "every word completed before the stop reaches the aligner, " + std::to_string(got.size()) + " of " +
                  std::to_string(before.size()));
        bool in_flight = false;
        for (const StreamWord& word : got)
            in_flight = in_flight || (word.kind == ItemKind::Ee && word.data == joined[target].data && word.time > at);
        check(in_flight, "the EE still in flight at the stop is among them");
        check(result.edges.size() == 1, "the EE in flight is noted as a timing edge");

        std::array<std::vector<StreamWord>, LINKS> items;
        items[0] = result.items;
        AlignerResult aligned_result = align_events(items, join_timing, 2200, join_params, rx.latency);
        int64_t ee_bx = int64_t(1500) + unpack_ee_payload(joined[target].data).bxid;
        check(aligned_result.drops.size() == 1 && aligned_result.drops[0].cause == DropCause::Clock &&
                  aligned_result.drops[0].covered == ee_bx,
              "the drop comes after the drained EE, which covers s = " + std::to_string(ee_bx));
    }

    std::printf("system: a flipped bit that gives an EE two or more BX ahead\n");
    {
        // Flip one bit of the low BXID symbol of an EE so that it still decodes
        // without error in the running disparity and moves the BXID ahead.
        LinkStimulus link;
        link.segments.push_back(joined_sent.segment);
        size_t target = 0;
        int lane = 0;
        size_t index = 0;
        uint16_t flipped = 0;
        int new_bxid = -1;
        for (size_t i = 0; i < joined.size() && new_bxid < 0; ++i) {
            if (joined[i].kind != ItemKind::Ee || joined_sent.sent[i] < 50000 * FS_PER_NS) continue;
            std::pair<int, size_t> place = word_place(joined_sent, i);
            const auto& codes = link.segments[0].lanes[size_t(place.first)];
            size_t low = place.second + 3;
            bool disparity = false;
            for (size_t k = 0; k < low; ++k) decode_symbol(codes[k], disparity);
            int old_bxid = unpack_ee_payload(joined[i].data).bxid;
            for (int bit = 0; bit < 10 && new_bxid < 0; ++bit) {
                uint16_t code = uint16_t(codes[low] ^ (1u << bit));
                bool rd = disparity;
                Decoded decoded = decode_symbol(code, rd);
                int bxid = (old_bxid & 0xF00) | decoded.byte;
                if (decoded.code_error || decoded.disparity_error || decoded.k) continue;
                if (bxid < old_bxid + 12 || bxid > old_bxid + 400) continue;
                target = i;
                lane = place.first;
                index = low;
                flipped = code;
                new_bxid = bxid;
            }
        }
        check(new_bxid >= 0, "an EE with a suitable bit flip found");
        if (new_bxid >= 0) {
            int old_bxid = unpack_ee_payload(joined[target].data).bxid;
            std::printf("  EE for BXID %d sent at %.1f ns on lane %d reads BXID %d\n", old_bxid,
                        double(joined_sent.sent[target]) / FS_PER_NS, lane, new_bxid);
            link.segments[0].lanes[size_t(lane)][index] = flipped;
            RxResult result = receive_link(link, {}, end, rx);

            const StreamWord* corrupted = nullptr;
            const StreamWord* drop = first_of(result, ItemKind::Drop);
            for (const StreamWord& item : result.items) {
                if (&item == drop) break;
                if (item.kind == ItemKind::Ee && (unpack_ee_payload(item.data).bxid) == new_bxid) corrupted = &item;
            }
            check(corrupted != nullptr, "the receiver passes the EE on as received");
            check(drop && drop->cause == DropCause::Disparity && corrupted && drop->time > corrupted->time,
                  "the flip shows as a disparity error after the EE");

            std::array<std::vector<StreamWord>, LINKS> items;
            items[0] = result.items;
            AlignerResult aligned = align_events(items, join_timing, 2200, join_params, rx.latency);
            int64_t previous = int64_t(1500) + old_bxid - 32;
            check(!aligned.drops.empty() && aligned.drops[0].cause == DropCause::Protocol && corrupted &&
                      aligned.drops[0].seq == seq_at(corrupted->time, join_params) &&
                      aligned.drops[0].covered == previous,
                  "the aligner drops the link as the EE arrives, with s = " + std::to_string(previous) + " covered");
            const AlignedEvent* last = nullptr;
            const AlignedEvent* next = nullptr;
            for (const AlignedEvent& event : aligned.events) {
                if (event.seq == previous) last = &event;
                if (event.seq == previous + 1) next = &event;
            }
            check(last && !(last->missing & 1) && next && (next->missing & 1),
                  "events up to the last good EE keep the link, later ones miss it");
        }
    }

    std::printf("system: links rejoin at the first BX reset after a core reset\n");
    {
        CaseDef late_def;
        check(load_case("tests/cases/top/reset_core_late.case", late_def, error), "late BX reset case loads");
        Stimulus late_stimulus = build_stimulus(late_def, config);
        SystemResult late = run_system(late_stimulus, params);
        check(late.eras.size() == 2, "the core reset starts a second era");
        if (late.eras.size() == 2) {
            const AlignerResult& aligned = late.eras[1].aligned;
            const TimingUnit& timing = late.eras[1].timing;
            int64_t reset = timing.bx_resets.empty() ? -1 : timing.bx_resets[0];
            int joins = 0;
            for (int count : aligned.counters.joins) joins += count;
            check(aligned.drops.empty() && joins == LINKS && timing.bx_resets.size() == 1,
                  "every link rejoins at the one BX reset of the era, without a drop");
            int present = 0, before = 0;
            for (const AlignedEvent& event : aligned.events) {
                if (event.seq < reset) before += event.ftype == FTYPE_NO_LINK && event.missing == 0xF;
                else if (event.seq < reset + 300) present += event.missing == 0;
            }
            check(before == reset && present == 300,
                  "events close with no link until s = " + std::to_string(reset) + " and with every link after it");
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
