// Timing unit and aligner tests

#include <algorithm>
#include <cstdio>
#include <string>

#include "aligner.hpp"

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

// A link joins only where the epoch before lasted 448 BX, so the link tests
// run LEAD BX after the release. BX and event numbers below count from there.
constexpr int64_t LEAD = 1000;

static int64_t seq(int64_t bx) { return LEAD + bx; }

// Items reach the aligner 10 ns after the core sees the given sequence number.
static Time at(double bx) { return Time((bx + double(LEAD)) * double(BX_FS)) + AlignerParams().seq_latency + 10 * FS_PER_NS; }

static StreamWord aligned(double bx) {
    StreamWord item;
    item.kind = ItemKind::Aligned;
    item.time = at(bx);
    return item;
}

static StreamWord ee(double bx, int bxid, bool epoch, bool closing = false) {
    StreamWord item;
    item.kind = ItemKind::Ee;
    EePayload payload;
    payload.closing = closing;
    payload.epoch = epoch;
    payload.bxid = uint16_t(bxid);
    item.data = pack_ee_payload(payload);
    item.time = at(bx);
    return item;
}

static StreamWord sp(double bx, int chip, int bxid, int column, int row, uint8_t hitmap) {
    StreamWord item;
    item.kind = ItemKind::Sp;
    SpWord word;
    word.chip = uint8_t(chip);
    word.bxid_low = uint16_t(bxid % 512);
    word.column = uint8_t(column);
    word.row = uint8_t(row);
    word.hitmap = hitmap;
    item.data = pack_sp_word(word);
    item.time = at(bx);
    return item;
}

static StreamWord drop_marker(double bx, DropCause cause) {
    StreamWord item;
    item.kind = ItemKind::Drop;
    item.cause = cause;
    item.time = at(bx);
    return item;
}

struct Fixture {
    std::array<std::vector<StreamWord>, LINKS> items;
    TimingUnit timing;
    AlignerParams params;

    AlignerResult run(int64_t events) { return align_events(items, timing, seq(events), params, 0); }
};

static const AlignedEvent* find(const AlignerResult& result, int64_t bx) {
    for (const AlignedEvent& event : result.events)
        if (event.seq == seq(bx)) return &event;
    return nullptr;
}

int main() {
    std::printf("aligner: EE payload\n");
    {
        EePayload payload;
        payload.closing = true;
        check(pack_ee_payload(payload) == 0x2000, "closing bit is payload bit 13");
        EePayload back = unpack_ee_payload(0xFFC000u | 0x2000u | 0x1000u | 3563u);
        check(back.closing && back.epoch && back.bxid == 3563, "reserved bits 23:14 are ignored");
        check(!unpack_ee_payload(0x1FFF).closing, "closing bit clear below bit 13");
    }

    std::printf("aligner: fast commands\n");
    {
        std::vector<uint8_t> bits(100, 0);
        std::vector<uint8_t> reset = fast_command_frame(FC_BX_RESET);
        std::vector<uint8_t> unknown = fast_command_frame(0x7);
        for (size_t i = 0; i < reset.size(); ++i) bits[10 + i] = reset[i];
        for (size_t i = 0; i < reset.size(); ++i) bits[16 + i] = reset[i];
        for (size_t i = 0; i < unknown.size(); ++i) bits[40 + i] = unknown[i];
        reset.back() ^= 1;
        for (size_t i = 0; i < reset.size(); ++i) bits[60 + i] = reset[i];
        TimingUnit timing = decode_fast_commands(bits);
        check(timing.bx_resets.size() == 2 && timing.bx_resets[0] == 16 && timing.bx_resets[1] == 22,
              "back-to-back BX resets take effect after the parity bit");
        check(timing.fc_unknown == 1, "unknown command counted");
        check(timing.fc_parity == 1, "parity error counted and ignored");
        check(timing.bxid(15) == 15 && timing.bxid(16) == 0 && timing.bxid(22) == 0 && timing.bxid(30) == 8,
              "BXID restarts at each BX reset");
        check(timing.epoch_start(22) && !timing.epoch_start(23), "epoch start flag");
        TimingUnit wrap;
        wrap.bx_resets = {10};
        check(wrap.bxid(10 + 3563) == 3563 && wrap.bxid(10 + 3564) == 0 && !wrap.epoch_start(10 + 3564),
              "orbit wrap gives BXID 0 without an epoch start");
    }

    std::printf("aligner: no live link\n");
    {
        Fixture fixture;
        AlignerResult result = fixture.run(50);
        check(result.events.size() == size_t(seq(50)), "events close on the local counter");
        const AlignedEvent* event = find(result, 20);
        check(event && event->ftype == FTYPE_NO_LINK && event->missing == 0xF && event->close_seq == seq(21),
              "no-link event has FTYPE 1, every link missing, close at s + 1");
        check(!result.events.empty() && result.events[0].epoch_start && result.events[0].bxid == 0 &&
                  !result.events[1].epoch_start,
              "first BX after the bx reset has BXID 0 and the epoch bit");
    }

    // Link 0 aligned at BX 5 and reads an EE at 8, live at the BX reset at 10,
    // closing EE of the old epoch (BXID 1009 in the power-up epoch) at BX 12.
    auto base = [](Fixture& fixture) {
        fixture.timing.bx_resets = {seq(10)};
        fixture.items[0] = {aligned(5), ee(8, 1006, false), ee(11, 1008, false), ee(12, 1009, false, true)};
    };

    std::printf("aligner: rejoin, EE coverage and close time\n");
    {
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(sp(13, 0, 0, 10, 20, 0x01));
        items.push_back(sp(13.5, 1, 2, 11, 21, 0x10));
        items.push_back(ee(14, 3, true));
        items.push_back(sp(20, 0, 5, 12, 22, 0x03));
        items.push_back(ee(21, 10, true));
        AlignerResult result = fixture.run(40);
        const AlignedEvent* first = find(result, 10);
        check(first && first->chips[0].size() == 1 && first->chips[0][0].column == 10 && first->missing == 0xE,
              "SP of BXID 0 lands in the first event of the epoch, other links missing");
        check(first && first->epoch_start && first->bxid == 0, "first event of the epoch flagged");
        const AlignedEvent* second = find(result, 12);
        check(second && second->chips[1].size() == 1 && second->chips[1][0].hitmap == 0x10, "chip 1 SP of BXID 2");
        check(first && first->close_seq == seq(14), "close time is the BX in which the covering EE was processed");
        const AlignedEvent* fifth = find(result, 15);
        check(fifth && fifth->chips[0].size() == 1 && fifth->close_seq == seq(21), "later EE covers BXID 5");
        const AlignedEvent* before = find(result, 9);
        check(before && before->ftype == FTYPE_NO_LINK, "events before the join close with no link");
        check(result.counters.joins[0] == 1, "one join");
    }

    std::printf("aligner: an event that a link covered has FTYPE 0 although every link is dropped before it closes\n");
    {
        // Link 0 covers event 13 and is dropped at 16. Link 1 covers only up to 12 and holds event 13 open until
        // its own drop at 17, when no link counts any more.
        Fixture fixture;
        base(fixture);
        fixture.items[1] = {aligned(5), ee(8, 1006, false), ee(11, 1008, false), ee(12, 1009, false, true)};
        fixture.items[0].push_back(ee(14, 3, true));
        fixture.items[0].push_back(ee(16, 5, false));
        fixture.items[1].push_back(ee(14, 2, true));
        fixture.items[1].push_back(ee(17, 5, false));
        AlignerResult result = fixture.run(30);
        check(result.drops.size() == 2, "both links dropped");
        const AlignedEvent* covered = find(result, 13);
        check(covered && covered->missing == 0xE && covered->ftype == FTYPE_DATA,
              "event covered by link 0 alone has FTYPE 0 and link 0 present");
        const AlignedEvent* after = find(result, 18);
        check(after && after->missing == 0xF && after->ftype == FTYPE_NO_LINK, "event after both drops has FTYPE 1");
    }

    std::printf("aligner: old-epoch words are discarded until the closing EE\n");
    {
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10)};
        fixture.items[0] = {aligned(5), ee(8, 1006, false), sp(11, 0, 0, 40, 40, 0x01), ee(11.5, 1005, false),
                            ee(12, 1009, false, true),
                            sp(13, 0, 0, 41, 41, 0x01), ee(14, 0, true)};
        AlignerResult result = fixture.run(30);
        const AlignedEvent* event = find(result, 10);
        check(event && event->chips[0].size() == 1 && event->chips[0][0].column == 41,
              "only the SP after the closing EE is kept");
    }

    std::printf("aligner: an EE up to one BX ahead waits for the local sequence number\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.items[0].push_back(ee(12.2, 2, true));
        fixture.items[0].push_back(ee(12.4, 3, true));
        AlignerResult result = fixture.run(20);
        bool protocol = false;
        for (const LinkDrop& drop : result.drops) protocol = protocol || drop.cause == DropCause::Protocol;
        check(!protocol, "no protocol error for EEs zero and one BX ahead");
        const AlignedEvent* event = find(result, 12);
        check(event && event->close_seq == seq(13) && !(event->missing & 1), "EE for s = 12 processed once s has passed 12");
        event = find(result, 13);
        check(event && event->close_seq == seq(14) && !(event->missing & 1), "EE for s = 13 processed once s has passed 13");
    }

    std::printf("aligner: a drop notice overtakes an EE that waits for the local sequence number\n");
    {
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(sp(20.1, 0, 11, 10, 20, 0x01));
        items.push_back(ee(20.3, 11, true));
        items.push_back(sp(20.4, 0, 12, 11, 21, 0x01));
        items.push_back(drop_marker(20.5, DropCause::Disparity));
        AlignerResult result = fixture.run(40);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Disparity && result.drops[0].seq == seq(20) &&
                  result.drops[0].covered == seq(21),
              "drop counted in the BX of its notice, covered up to the queued EE");
        const AlignedEvent* covered = find(result, 21);
        const AlignedEvent* after = find(result, 22);
        check(covered && !(covered->missing & 1) && covered->chips[0].size() == 1 && covered->close_seq == seq(22),
              "the queued EE still completes its event");
        check(after && (after->missing & 1) && after->chips[0].empty(), "the event after the queued EE misses the link");
        check(result.counters.sp_words[0] == 2 && result.counters.late_hits[0] == 0,
              "the SP after the last EE before the marker is read without effect");
    }

    std::printf("aligner: SP_WORDS and EE_WORDS count the words read while the link is live or dropped\n");
    {
        // An SP at 7 and the EE at 8 are read while aligned, the rest after the join at 10
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.insert(items.begin() + 1, sp(7, 0, 1000, 10, 20, 0x01));
        items.push_back(sp(13, 0, 0, 10, 20, 0x01));
        items.push_back(ee(14, 3, true));
        AlignerResult result = fixture.run(30);
        check(result.counters.sp_words[0] == 1 && result.counters.ee_words[0] == 3,
              "words read while aligned are not counted");
    }

    std::printf("aligner: a closing EE read while aligned holds the link until a BX reset within 16 BX\n");
    {
        Fixture fixture;
        fixture.timing.bx_resets = {seq(30)};
        fixture.items[1] = {aligned(5), ee(20, (LEAD + 29) % ORBIT_BX, false, true), sp(20.5, 0, 0, 10, 20, 0x01),
                            ee(31.5, 0, true)};
        AlignerResult result = fixture.run(40);
        const AlignedEvent* event = find(result, 30);
        check(event && !(event->missing & 2) && event->chips[2].size() == 1,
              "the SP behind the closing EE waits for the join and feeds event 30");
    }
    {
        Fixture fixture;
        fixture.timing.bx_resets = {seq(40)};
        fixture.items[1] = {aligned(5), ee(20, (LEAD + 39) % ORBIT_BX, false, true), sp(20.5, 0, 0, 10, 20, 0x01),
                            ee(41.5, 0, true)};
        AlignerResult result = fixture.run(60);
        const AlignedEvent* event = find(result, 40);
        bool discarding = false;
        for (const std::string& line : result.log)
            if (line.find("link 1 live") != std::string::npos && line.find("feeding") == std::string::npos) discarding = true;
        check(discarding, "a closing EE 20 BX before the reset is stale and the link joins discarding");
        check(event && event->chips[2].empty() && result.counters.late_hits[1] == 0,
              "the SP behind the stale closing EE is discarded uncounted");
    }

    std::printf("aligner: an EE two or more BX ahead is a protocol error on arrival\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.items[0].push_back(ee(12.2, 4, true));
        fixture.items[0].push_back(ee(14, 3, true));
        AlignerResult result = fixture.run(30);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol && result.drops[0].seq == seq(12) &&
                  result.drops[0].covered == seq(9),
              "EE for s = 14 arriving in BX 12 drops the link at once, nothing covered");
        const AlignedEvent* event = find(result, 10);
        check(event && (event->missing & 1), "events after the drop miss the link");
    }
    {
        Fixture fixture;
        base(fixture);
        fixture.items[0].push_back(ee(12.2, 30, true));
        AlignerResult result = fixture.run(40);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol && result.drops[0].seq == seq(12),
              "EE 28 BX ahead does not hold the link");
    }

    std::printf("aligner: late hit and late order\n");
    {
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(ee(31, 20, true));
        items.push_back(sp(35, 0, 15, 1, 1, 0x01));
        items.push_back(sp(53, 1, 42, 2, 2, 0x01));
        items.push_back(sp(54, 1, 25, 3, 3, 0x01));
        items.push_back(ee(60, 45, true));
        AlignerResult result = fixture.run(56);
        check(result.counters.late_hits[0] == 2, "SP for a covered BX and SP behind the release point are late");
        const AlignedEvent* late_order = find(result, 35);
        check(late_order && late_order->lost && late_order->chips[1].empty(),
              "late-order SP sets the lost flag of its event");
        const AlignedEvent* kept = find(result, 52);
        check(kept && kept->chips[1].size() == 1 && !kept->lost, "SP within the window kept");
    }

    std::printf("aligner: sort slot overflow and empty hitmap\n");
    {
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        for (int i = 0; i < 33; ++i) items.push_back(sp(13 + 0.01 * i, 0, 3, i, 0, 0x01));
        items.push_back(sp(13.5, 0, 3, 60, 0, 0x00));
        items.push_back(ee(15, 4, true));
        AlignerResult result = fixture.run(20);
        const AlignedEvent* event = find(result, 13);
        check(event && event->chips[0].size() == 32 && event->lost, "33rd SP discarded and event flagged lost");
        check(result.counters.sp_overflow == 1, "SP_OVERFLOW counts the 33rd SP");
        check(result.counters.sp_empty == 1, "SP_EMPTY counts a zero hitmap");
    }

    std::printf("aligner: flip mirroring\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.params.flip = 0x02;
        fixture.items[0].push_back(sp(13, 1, 1, 10, 5, 0x21));
        fixture.items[0].push_back(sp(13, 0, 1, 10, 5, 0x21));
        fixture.items[0].push_back(ee(14, 2, true));
        AlignerResult result = fixture.run(15);
        const AlignedEvent* event = find(result, 11);
        check(event && event->chips[1].size() == 1 && event->chips[1][0].column == 117 &&
                  event->chips[1][0].hitmap == 0x12,
              "flipped chip: column 127 - c, nibbles swapped");
        check(event && event->chips[0].size() == 1 && event->chips[0][0].column == 10, "unflipped chip unchanged");
    }

    std::printf("aligner: drop marker, stall and protocol errors\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.items[1] = {aligned(5), ee(8, 1006, false), ee(12, 1009, false, true), ee(20, 5, true)};
        auto& items = fixture.items[0];
        items.push_back(ee(14, 5, true));
        items.push_back(sp(14.5, 0, 6, 7, 7, 0x01));
        items.push_back(drop_marker(15, DropCause::Code));
        AlignerResult result = fixture.run(40);
        const AlignedEvent* covered = find(result, 15);
        const AlignedEvent* after = find(result, 16);
        check(covered && !(covered->missing & 1) && (covered->missing & 2) == 0, "event covered before the drop keeps the link");
        check(after && (after->missing & 1), "event after the drop misses the link");
        check(after && after->chips[0].empty(), "SPs of the dropped link for later events discarded");
        bool stalled = false;
        for (const LinkDrop& drop : result.drops)
            if (drop.link == 1 && drop.cause == DropCause::Stall && drop.seq == seq(20 + STALL_BX)) stalled = true;
        check(stalled, "link without an EE for 160 BX dropped as stalled");
    }
    {
        Fixture fixture;
        base(fixture);
        fixture.items[0].push_back(ee(14, 3, false));
        AlignerResult result = fixture.run(30);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol, "wrong epoch bit drops the link");
    }
    {
        Fixture fixture;
        base(fixture);
        fixture.items[0].push_back(ee(14, 3, true));
        fixture.items[0].push_back(ee(100, 3 + 449, true));
        AlignerResult result = fixture.run(120);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol, "EE step of 449 drops the link");
    }

    std::printf("aligner: closing EE moves the link to the next epoch\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.timing.bx_resets = {seq(10), seq(30)};
        auto& items = fixture.items[0];
        items.push_back(ee(30.5, 19, true, true));
        items.push_back(sp(31, 0, 0, 9, 9, 0x01));
        items.push_back(ee(31.5, 0, false));
        AlignerResult result = fixture.run(31);
        for (const LinkDrop& drop : result.drops)
            std::printf("  drop of link %d at %lld (%s)\n", drop.link, (long long)drop.seq, cause_name(drop.cause));
        check(result.drops.empty(), "closing EE accepted without a drop");
        const AlignedEvent* event = find(result, 30);
        check(event && event->chips[0].size() == 1 && event->bxid == 0 && event->epoch_start,
              "SP after the closing EE maps into the new epoch");
    }

    std::printf("aligner: the closing bit, not the BXID, ends the discard after a bx domain reset\n");
    {
        // The bx domain restarted at s = 0, so the local BXID of s = 1099 is 1099. The
        // front end still counts from its own BX reset and closes its epoch at BXID 1999.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(100)};
        fixture.items[0] = {aligned(50),
                            ee(60, 1958, true),
                            ee(100.5, 1099, true),
                            sp(100.7, 0, 1, 5, 5, 0x01),
                            ee(102, 1999, true, true),
                            sp(103, 0, 1, 10, 10, 0x01),
                            ee(104, 2, false)};
        AlignerResult result = fixture.run(103);
        check(result.drops.empty(), "link rejoins without a drop");
        const AlignedEvent* event = find(result, 101);
        check(event && !(event->missing & 1) && event->chips[0].size() == 1 && event->chips[0][0].column == 10,
              "only the SP after the closing EE reaches the first events of the epoch");
        check(event && event->close_seq == seq(104), "EE of the new epoch covers s = 102");
    }

    std::printf("aligner: a link goes on in its epoch through a flywheel epoch start its front end missed\n");
    {
        // The flywheel starts an epoch one orbit after the BX reset at 10, and the
        // front end of link 0 saw no BX reset there. Link 1 is aligned just before it.
        const int64_t orbit_end = 10 + ORBIT_BX;
        for (int flywheel = 1; flywheel >= 0; --flywheel) {
            Fixture fixture;
            base(fixture);
            fixture.timing.bx_resets = {seq(10), seq(orbit_end)};
            if (flywheel) fixture.timing.flywheel_starts = {seq(orbit_end)};
            auto& items = fixture.items[0];
            for (int64_t bx = 70; bx < orbit_end + 240; bx += 60) {
                if (bx > orbit_end && bx <= orbit_end + 60)
                    items.push_back(sp(double(orbit_end + 20) + 0.2, 0, 20, 7, 7, 0x01));
                items.push_back(ee(double(bx) + 0.5, int((bx - 10) % ORBIT_BX), true));
            }
            fixture.items[1] = {aligned(double(orbit_end - 100)), ee(double(orbit_end - 50), 100, false)};
            AlignerResult result = fixture.run(orbit_end + 100);
            if (flywheel) {
                check(result.drops.empty(), "no drop at the flywheel epoch start");
                const AlignedEvent* event = find(result, orbit_end + 20);
                check(event && !(event->missing & 1) && event->chips[0].size() == 1,
                      "the SP after the flywheel epoch start is kept in its event");
                event = find(result, orbit_end);
                check(event && event->epoch_start && event->bxid == 0, "the flywheel epoch start has BXID 0");
                check(result.counters.joins[1] == 0, "an aligned link does not join at a flywheel epoch start");
            } else {
                check(!result.drops.empty() && result.drops[0].link == 0 && result.drops[0].cause == DropCause::Protocol,
                      "the same stream at a BX reset command is a protocol error");
            }
        }
    }

    std::printf("aligner: a closing EE must cover the BX before the next BX reset\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.timing.bx_resets = {seq(10), seq(30)};
        fixture.items[0].push_back(ee(30.5, 18, true, true));
        AlignerResult result = fixture.run(31);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol && result.drops[0].covered == seq(9),
              "closing EE that covers R - 2 is a protocol error");
    }
    {
        Fixture fixture;
        base(fixture);
        fixture.timing.bx_resets = {seq(10), seq(30)};
        auto& items = fixture.items[0];
        items.push_back(ee(30.3, 19, true));
        items.push_back(ee(30.5, 19, true, true));
        items.push_back(sp(31, 0, 0, 9, 9, 0x01));
        items.push_back(ee(31.5, 0, false));
        AlignerResult result = fixture.run(31);
        check(result.drops.empty(), "an EE without the closing bit that reaches R - 1 leaves the epoch open");
        const AlignedEvent* event = find(result, 30);
        check(event && event->chips[0].size() == 1 && !(event->missing & 1),
              "the closing EE after it moves the link to the new epoch");
    }
    {
        Fixture fixture;
        base(fixture);
        fixture.timing.bx_resets = {seq(10), seq(30)};
        fixture.items[0].push_back(ee(30.5, 20, true, true));
        AlignerResult result = fixture.run(31);
        check(result.drops.size() == 1 && result.drops[0].cause == DropCause::Protocol,
              "EE that reaches the BX reset itself is a protocol error");
    }

    std::printf("aligner: a drop empties the sort slots of both chips of the link\n");
    {
        // Two corrupted SPs map 15 BX ahead, into events 512 and 514 that the
        // link counts for again after it rejoins at the BX reset at 510.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10), seq(510)};
        fixture.items[0] = {aligned(5),
                            ee(8, 1006, false),
                            ee(12, 1009, false, true),
                            ee(14, 3, true),
                            ee(150, 139, true),
                            ee(290, 279, true),
                            ee(430, 419, true),
                            ee(496, 485, true),
                            sp(497.1, 0, 491, 20, 20, 0x01),
                            sp(497.2, 0, 502, 21, 21, 0x01),
                            sp(499.3, 1, 504, 22, 22, 0x01),
                            drop_marker(500, DropCause::Code),
                            aligned(501),
                            ee(503, 493, true),
                            ee(511, 499, true, true),
                            sp(520, 0, 10, 23, 23, 0x01),
                            ee(534, 23, false)};
        AlignerResult result = fixture.run(534);
        check(result.drops.size() == 1 && result.drops[0].covered == seq(495), "link dropped with s = 495 covered");
        check(result.counters.joins[0] == 2, "link rejoins at the BX reset at 510");
        const AlignedEvent* early = find(result, 501);
        check(early && (early->missing & 1) && early->chips[0].empty(), "event after the last covered one misses the link");
        const AlignedEvent* chip0 = find(result, 512);
        const AlignedEvent* chip1 = find(result, 514);
        check(chip0 && chip1 && !(chip0->missing & 1) && !(chip1->missing & 1), "events 512 and 514 count the rejoined link");
        check(chip0 && chip0->chips[0].empty(), "chip 0 SP of the dropped stream does not reach event 512");
        check(chip1 && chip1->chips[1].empty(), "chip 1 SP of the dropped stream does not reach event 514");
        const AlignedEvent* kept = find(result, 520);
        check(kept && kept->chips[0].size() == 1 && kept->chips[0][0].column == 23, "SP sent after the rejoin is kept");
    }

    std::printf("aligner: an SP that maps to the next BX reset or beyond is a late hit\n");
    {
        Fixture fixture;
        base(fixture);
        fixture.timing.bx_resets = {seq(10), seq(30)};
        auto& items = fixture.items[0];
        items.push_back(ee(26, 15, true));
        items.push_back(sp(31, 0, 21, 7, 7, 0x01));
        items.push_back(ee(31.5, 19, true, true));
        items.push_back(ee(33, 1, false));
        AlignerResult result = fixture.run(32);
        check(result.drops.empty() && result.counters.late_hits[0] == 1, "old-epoch SP for s = 31 counted as a late hit");
        const AlignedEvent* event = find(result, 31);
        check(event && event->chips[0].empty() && !event->lost, "it reaches no event of the new epoch and sets no lost flag");
    }

    std::printf("aligner: an aligned link joins only after it has read an EE\n");
    {
        // The old epoch's EEs reach the aligner after the BX reset at 10, so
        // link 0 stays aligned until the BX reset at 600.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10), seq(600)};
        fixture.items[0] = {aligned(5),
                            ee(11, 1008, false),
                            ee(12, 1009, false, true),
                            sp(13, 0, 1, 30, 30, 0x01),
                            ee(14, 3, true),
                            ee(150, 139, true),
                            ee(599, 588, true, true),
                            sp(601, 0, 0, 31, 31, 0x01),
                            ee(602, 1, false)};
        AlignerResult result = fixture.run(602);
        check(result.counters.joins[0] == 1 && result.drops.empty(), "no join at the BX reset at 10, one at 600");
        const AlignedEvent* event = find(result, 11);
        check(event && event->ftype == FTYPE_NO_LINK && (event->missing & 1) && event->chips[0].empty(),
              "events of the epoch at 10 close without the link");
        event = find(result, 600);
        check(event && !(event->missing & 1) && event->chips[0].size() == 1 && event->chips[0][0].column == 31,
              "the link feeds the epoch at 600");
    }

    std::printf("aligner: an aligned link joins only after an epoch of 448 BX\n");
    {
        // Link 0 aligns after the BX reset at 10. The next reset comes 447 BX later.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10), seq(457), seq(1000)};
        fixture.items[0] = {aligned(20), ee(30, 19, true), ee(100, 89, true), ee(200, 189, true),
                            ee(300, 289, true), ee(400, 389, true), ee(460, 446, true, true),
                            ee(470, 12, false), ee(600, 142, false)};
        AlignerResult result = fixture.run(620);
        check(result.counters.joins[0] == 0, "no join where the previous epoch lasted 447 BX");
        const AlignedEvent* event = find(result, 460);
        check(event && event->ftype == FTYPE_NO_LINK, "events after that reset close without the link");
    }
    {
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10), seq(458)};
        fixture.items[0] = {aligned(20), ee(30, 19, true), ee(100, 89, true), ee(200, 189, true),
                            ee(300, 289, true), ee(400, 389, true), ee(461, 447, true, true),
                            sp(462, 1, 1, 40, 40, 0x01), ee(470, 11, false)};
        AlignerResult result = fixture.run(469);
        check(result.counters.joins[0] == 1 && result.drops.empty(), "join where the previous epoch lasted 448 BX");
        const AlignedEvent* event = find(result, 459);
        check(event && !(event->missing & 1) && event->chips[1].size() == 1, "the link feeds the new epoch");
    }
    {
        // The release at s = 0 counts as an epoch start.
        Fixture fixture;
        fixture.timing.bx_resets = {300};
        fixture.items[0] = {aligned(-995), ee(-990, 5, false), ee(-650, 349, false)};
        AlignerResult result = fixture.run(-600);
        check(result.counters.joins[0] == 0, "no join at s = 300, 300 BX after the release");
        fixture.timing.bx_resets = {448};
        result = fixture.run(-500);
        check(result.counters.joins[0] == 1, "join at s = 448, 448 BX after the release");
    }

    std::printf("aligner: a closing EE read while aligned lets the link feed at once\n");
    {
        // Link 0's front end runs ahead, so its closing EE arrives in BX 8.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10)};
        fixture.items[0] = {aligned(5), ee(7, 1008, false), ee(8, 1009, false, true),
                            sp(10.5, 0, 0, 50, 50, 0x01), sp(11, 1, 1, 51, 51, 0x01), ee(12, 1, true)};
        AlignerResult result = fixture.run(12);
        check(result.drops.empty() && result.counters.joins[0] == 1, "link joins without a drop");
        const AlignedEvent* event = find(result, 10);
        check(event && !(event->missing & 1) && event->chips[0].size() == 1 && event->chips[0][0].column == 50 &&
                  event->close_seq == seq(12),
              "the SP of BXID 0 reaches event 10, covered by the EE of BX 12");
        event = find(result, 11);
        check(event && !(event->missing & 1) && event->chips[1].size() == 1, "the SP of BXID 1 reaches event 11");
    }
    {
        // The words behind a closing EE read while aligned wait for the join,
        // so the EE for BXID 0 that follows it counts in the new epoch.
        Fixture fixture;
        fixture.timing.bx_resets = {seq(10)};
        fixture.items[0] = {aligned(5), ee(7, 1009, false, true), ee(8.5, 0, true),
                            sp(10.5, 0, 1, 50, 50, 0x01), ee(12, 1, true)};
        AlignerResult result = fixture.run(15);
        const AlignedEvent* event = find(result, 11);
        check(result.counters.late_hits[0] == 0 && event && !(event->missing & 1) && event->chips[0].size() == 1 &&
                  event->chips[0][0].column == 50,
              "words behind a closing EE read while aligned are used after the join");
    }

    std::printf("aligner: an EE that decides the join close to the BX reset is a timing edge\n");
    {
        auto edges_near_reset = [](const AlignerResult& result) {
            int count = 0;
            for (const EdgeNote& note : result.edges)
                if (note.text.find("margin of the BX reset at which it joins") != std::string::npos) ++count;
            return count;
        };
        Fixture clear;
        clear.timing.bx_resets = {seq(10)};
        clear.items[0] = {aligned(-40), ee(-30, 969, false), ee(1, 1000, false), ee(30, 1029, false, true)};
        check(edges_near_reset(clear.run(20)) == 0, "no edge when the last EE came 9 BX before the reset");
        Fixture before;
        before.timing.bx_resets = {seq(10)};
        before.items[0] = {aligned(-40), ee(-30, 969, false), ee(3, 1002, false, true)};
        check(edges_near_reset(before.run(20)) == 1, "edge for a closing EE read 7 BX before the reset");
        Fixture after;
        after.timing.bx_resets = {seq(10)};
        after.items[0] = {aligned(-40), ee(17, 1009, false, true)};
        check(edges_near_reset(after.run(20)) == 1, "edge for a first EE read 7 BX after the reset");
    }

    std::printf("aligner: an SP 16 or more BX ahead of the local count is a late hit\n");
    {
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(sp(13, 0, 18, 5, 5, 0x01));
        items.push_back(sp(13, 0, 19, 6, 6, 0x01));
        items.push_back(sp(13, 1, 19, 7, 7, 0x00));
        items.push_back(ee(30, 20, true));
        AlignerResult result = fixture.run(30);
        check(result.counters.late_hits[0] == 1, "SP for s = 29 in BX 13 counted as a late hit");
        check(result.counters.sp_empty == 1, "an empty SP far ahead counts in SP_EMPTY");
        const AlignedEvent* kept = find(result, 28);
        check(kept && kept->chips[0].size() == 1 && !kept->lost, "SP for s = 28, 15 BX ahead, is kept");
        const AlignedEvent* dropped = find(result, 29);
        check(dropped && dropped->chips[0].empty() && !dropped->lost && !(dropped->missing & 1),
              "event 29 gets no SP and no lost flag");
    }

    std::printf("aligner: the age backstop drops the links that hold the oldest event\n");
    {
        // Link 0 repeats the EE of BXID 3, so it never covers event 14.
        Fixture fixture;
        base(fixture);
        for (int bx = 60; bx < 460; bx += 50) fixture.items[0].push_back(ee(bx, 3, true));
        fixture.items[0].push_back(ee(14, 3, true));
        std::stable_sort(fixture.items[0].begin(), fixture.items[0].end(),
                         [](const StreamWord& a, const StreamWord& b) { return a.time < b.time; });
        fixture.items[1] = {aligned(5), ee(8, 1006, false), ee(12, 1009, false, true)};
        for (int bx = 100; bx < 560; bx += 90) fixture.items[1].push_back(ee(bx, bx - 11, true));
        AlignerResult result = fixture.run(420);
        check(result.drops.size() == 1 && result.drops[0].link == 0 && result.drops[0].cause == DropCause::Stall &&
                  result.drops[0].seq == seq(14 + BACKSTOP_BX) && result.drops[0].covered == seq(13),
              "link 0 dropped with cause stall when the local count reaches 14 + 384");
        check(result.counters.backstop_closes == 1, "one close counted in BACKSTOP_CLOSES");
        const AlignedEvent* event = find(result, 14);
        check(event && (event->missing & 1) && !(event->missing & 2), "event 14 closes without link 0 and with link 1");
        event = find(result, 15);
        check(event && (event->missing & 1) && !(event->missing & 2), "later events close without link 0");
    }

    std::printf("aligner: words next to a join or a stall drop give SP_WORDS and EE_WORDS a range\n");
    {
        // The join at 10 is not held, so the EEs at 8, 11, 12 and 14 and the SP at 13 lie within the 4 BX late
        // and 11 BX early windows, and the words at 30 and 31 do not
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(sp(13, 0, 0, 10, 20, 0x01));
        items.push_back(ee(14, 3, true));
        items.push_back(sp(30, 0, 20, 10, 20, 0x01));
        items.push_back(ee(31, 20, true));
        AlignerResult result = fixture.run(40);
        const AlignerCounters& counters = result.counters;
        check(counters.sp_words[0] == 2 && counters.sp_words_low[0] == 1 && counters.sp_words_high[0] == 2,
              "join: SP_WORDS 2, from 1 to 2");
        check(counters.ee_words[0] == 4 && counters.ee_words_low[0] == 1 && counters.ee_words_high[0] == 5,
              "join: EE_WORDS 4, from 1 to 5");
        check(counters.sp_words_low[1] == 0 && counters.sp_words_high[1] == 0 && counters.ee_words_high[1] == 0,
              "a link without words keeps exact zeros");

        fixture.params.word_early_bx = 0;
        fixture.params.word_late_bx = 0;
        result = fixture.run(40);
        check(result.counters.sp_words_low[0] == 2 && result.counters.sp_words_high[0] == 2 &&
                  result.counters.ee_words_low[0] == 4 && result.counters.ee_words_high[0] == 4,
              "join: with no window the bounds equal the count");
    }
    {
        // A closing EE read 15 BX before the reset holds the link, so its words are counted exactly
        Fixture fixture;
        fixture.timing.bx_resets = {seq(30)};
        fixture.items[1] = {aligned(5), ee(15, (LEAD + 29) % ORBIT_BX, false, true), sp(20.5, 0, 0, 10, 20, 0x01),
                            ee(31.5, 0, true)};
        AlignerResult result = fixture.run(40);
        const AlignerCounters& counters = result.counters;
        check(counters.joins[1] == 1 && counters.sp_words[1] == 1 && counters.sp_words_low[1] == 1 &&
                  counters.sp_words_high[1] == 1 && counters.ee_words_low[1] == 1 && counters.ee_words_high[1] == 1,
              "held join: SP_WORDS and EE_WORDS exact");
    }
    {
        // The last EE at 14 makes link 0 stall at 174, after the SP read at 172 and before the one at 180
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(ee(14, 3, true));
        items.push_back(sp(172, 0, 160, 10, 20, 0x01));
        items.push_back(sp(180, 0, 168, 10, 20, 0x01));
        items.push_back(sp(200, 0, 188, 10, 20, 0x01));
        AlignerResult result = fixture.run(260);
        const AlignerCounters& counters = result.counters;
        bool stalled = result.drops.size() == 1 && result.drops[0].cause == DropCause::Stall &&
                       result.drops[0].seq == seq(14 + STALL_BX);
        check(stalled && counters.sp_words[0] == 1 && counters.sp_words_low[0] == 0 && counters.sp_words_high[0] == 2,
              "stall drop: SP_WORDS 1, from 0 to 2");
    }
    {
        // A word that the receiver may keep in its pipeline at a clock stop, and words that may follow a soft reset
        Fixture fixture;
        base(fixture);
        auto& items = fixture.items[0];
        items.push_back(ee(14, 3, true));
        items.push_back(ee(40, 29, true));
        items.push_back(sp(45, 0, 35, 10, 20, 0x01));
        items.back().may_lack = true;
        items.push_back(drop_marker(46, DropCause::Reset));
        items.back().may_follow_sp = 2;
        items.back().may_follow_ee = 1;
        AlignerResult result = fixture.run(60);
        const AlignerCounters& counters = result.counters;
        check(counters.sp_words[0] == 1 && counters.sp_words_low[0] == 0 && counters.sp_words_high[0] == 3,
              "receive pipeline: SP_WORDS 1, from 0 to 3");
        check(counters.ee_words[0] == 4 && counters.ee_words_low[0] == 1 && counters.ee_words_high[0] == 6,
              "receive pipeline: EE_WORDS 4, from 1 to 6");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
