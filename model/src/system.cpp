// Readout system model

#include "system.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace readout {

const char* check_name(Check check) {
    switch (check) {
    case Check::Exact: return "exact";
    case Check::Header: return "header";
    case Check::Unchecked: return "unchecked";
    }
    return "?";
}

// stimulus files

bool write_stimulus(const std::string& path, const Stimulus& stimulus) {
    std::ofstream out(path);
    if (!out) return false;
    out << "readout-stimulus 1\n";
    for (const std::string& line : stimulus.comments) out << "# " << line << "\n";
    out << "end " << stimulus.end << "\n";
    out << "bx_origin " << stimulus.bx_origin << "\n";
    char hex[16];
    std::snprintf(hex, sizeof hex, "%02X", stimulus.flip);
    out << "register FLIP " << hex << "\n";
    out << "register STALL_LIMIT " << stimulus.stall_limit << "\n";
    out << "register INSERT_LIMIT " << stimulus.insert_limit << "\n";
    out << "register DEADLINE " << stimulus.deadline << "\n";
    out << "register FLYWHEEL " << stimulus.flywheel << "\n";
    for (const ResetWindow& reset : stimulus.resets)
        out << "reset " << reset.domain << " " << reset.assert_time << " " << reset.release_time << "\n";
    for (const Fault& fault : stimulus.faults)
        out << "fault " << fault_name(fault.kind) << " " << fault.link << " " << fault.lane << " " << fault.time << " "
            << fault.duration << "\n";

    out << "fast_commands " << stimulus.fast_commands.size() << "\n";
    for (size_t i = 0; i < stimulus.fast_commands.size(); ++i) {
        out << char('0' + stimulus.fast_commands[i]);
        if (i % 64 == 63 || i + 1 == stimulus.fast_commands.size()) out << "\n";
    }

    for (int l = 0; l < LINKS; ++l) {
        const LinkStimulus& link = stimulus.links[size_t(l)];
        out << "link " << l << " " << link.segments.size() << "\n";
        for (const LaneSegment& segment : link.segments) {
            out << "segment " << segment.start << " " << segment.bit_period;
            for (const auto& lane : segment.lanes) out << " " << lane.size();
            out << "\n";
            for (const auto& lane : segment.lanes) {
                for (size_t i = 0; i < lane.size(); ++i) {
                    std::snprintf(hex, sizeof hex, "%03X", lane[i]);
                    out << hex << ((i % 24 == 23 || i + 1 == lane.size()) ? "\n" : " ");
                }
            }
        }
    }
    out << "end_of_stimulus\n";
    return bool(out);
}

bool read_stimulus(const std::string& path, Stimulus& stimulus, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    stimulus = Stimulus();
    std::string line;
    int number = 0;
    auto fail = [&](const std::string& text) {
        error = path + ":" + std::to_string(number) + ": " + text;
        return false;
    };
    if (!std::getline(in, line) || line != "readout-stimulus 1") return fail("not a readout stimulus file");
    ++number;
    bool ended = false;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string key;
        words >> key;
        if (key == "end") {
            if (!(words >> stimulus.end)) return fail("bad end");
        } else if (key == "bx_origin") {
            if (!(words >> stimulus.bx_origin)) return fail("bad bx_origin");
        } else if (key == "register") {
            std::string name, value;
            if (!(words >> name >> value)) return fail("bad register line");
            try {
                if (name == "FLIP") stimulus.flip = uint8_t(std::stoul(value, nullptr, 16));
                else if (name == "STALL_LIMIT") stimulus.stall_limit = std::stoi(value);
                else if (name == "INSERT_LIMIT") stimulus.insert_limit = std::stoi(value);
                else if (name == "DEADLINE") stimulus.deadline = std::stoi(value);
                else if (name == "FLYWHEEL") stimulus.flywheel = std::stoi(value);
                else return fail("unknown register " + name);
            } catch (...) {
                return fail("bad register value " + value);
            }
        } else if (key == "reset") {
            ResetWindow reset;
            if (!(words >> reset.domain >> reset.assert_time >> reset.release_time)) return fail("bad reset line");
            static const std::set<std::string> domains = {"bx", "core", "tx", "rx0", "rx1", "rx2", "rx3"};
            if (!domains.count(reset.domain)) return fail("unknown reset domain " + reset.domain);
            stimulus.resets.push_back(reset);
        } else if (key == "fault") {
            Fault fault;
            std::string kind;
            if (!(words >> kind >> fault.link >> fault.lane >> fault.time >> fault.duration)) return fail("bad fault line");
            if (!parse_fault_kind(kind, fault.kind)) return fail("unknown fault " + kind);
            stimulus.faults.push_back(fault);
        } else if (key == "fast_commands") {
            size_t count = 0;
            if (!(words >> count)) return fail("bad fast_commands line");
            while (stimulus.fast_commands.size() < count) {
                if (!std::getline(in, line)) return fail("fast-command bits end early");
                ++number;
                for (char c : line) {
                    if (c != '0' && c != '1') return fail("bad fast-command bit");
                    stimulus.fast_commands.push_back(uint8_t(c - '0'));
                }
            }
            if (stimulus.fast_commands.size() != count) return fail("fast-command bit count");
        } else if (key == "link") {
            int l = 0;
            size_t segments = 0;
            if (!(words >> l >> segments) || l < 0 || l >= LINKS) return fail("bad link line");
            for (size_t g = 0; g < segments; ++g) {
                if (!std::getline(in, line)) return fail("segment missing");
                ++number;
                std::istringstream head(line);
                std::string word;
                LaneSegment segment;
                std::array<size_t, RX_LANES> counts{};
                if (!(head >> word >> segment.start >> segment.bit_period >> counts[0] >> counts[1] >> counts[2]) ||
                    word != "segment" || segment.bit_period <= 0)
                    return fail("bad segment line");
                for (int lane = 0; lane < RX_LANES; ++lane) {
                    auto& codes = segment.lanes[size_t(lane)];
                    while (codes.size() < counts[size_t(lane)]) {
                        if (!std::getline(in, line)) return fail("lane codes end early");
                        ++number;
                        std::istringstream tokens(line);
                        std::string token;
                        while (tokens >> token) {
                            unsigned long value = 0;
                            try {
                                value = std::stoul(token, nullptr, 16);
                            } catch (...) {
                                return fail("bad code " + token);
                            }
                            if (value > 0x3FF || token.size() != 3) return fail("bad code " + token);
                            codes.push_back(uint16_t(value));
                        }
                    }
                    if (codes.size() != counts[size_t(lane)]) return fail("lane code count");
                }
                stimulus.links[size_t(l)].segments.push_back(segment);
            }
        } else if (key == "end_of_stimulus") {
            ended = true;
            break;
        } else {
            return fail("unknown line " + key);
        }
    }
    if (!ended) return fail("no end_of_stimulus line");
    while (std::getline(in, line)) {
        ++number;
        if (!line.empty()) return fail("text after end_of_stimulus");
    }
    if (stimulus.end <= 0) return fail("end time missing");
    return true;
}

// system run

namespace {

bool system_domain(const std::string& domain) { return domain == "bx" || domain == "core" || domain == "tx"; }

}  // namespace

SystemResult run_system(const Stimulus& stimulus, const SystemParams& params) {
    SystemResult result;

    // Split the run into eras at every reset of the bx, core and tx domains
    std::vector<ResetWindow> system_resets;
    for (const ResetWindow& reset : stimulus.resets)
        if (system_domain(reset.domain)) system_resets.push_back(reset);
    std::sort(system_resets.begin(), system_resets.end(),
              [](const ResetWindow& a, const ResetWindow& b) { return a.assert_time < b.assert_time; });

    std::vector<Era> eras(1);
    eras[0].origin = stimulus.bx_origin;
    eras[0].start = 0;
    eras[0].link_start = 0;
    for (const ResetWindow& reset : system_resets) {
        eras.back().stop = reset.assert_time;
        Era next;
        Time release = reset.release_time + params.system_release;
        int64_t edge = (release - stimulus.bx_origin + BX_FS - 1) / BX_FS + params.release_bx;
        next.origin = stimulus.bx_origin + edge * BX_FS;
        next.start = release;
        next.link_start = release + 2 * TX_CYCLE_FS;
        eras.push_back(next);
    }
    eras.back().stop = stimulus.end;

    // Receive-domain resets, including those held by a system reset. Both
    // restart the receive clock once the request behind them ends, the soft
    // reset when the aligner takes its drop marker.
    std::array<std::vector<std::pair<Time, Time>>, LINKS> rx_resets;
    for (const ResetWindow& reset : stimulus.resets) {
        for (int l = 0; l < LINKS; ++l) {
            if (system_domain(reset.domain))
                rx_resets[size_t(l)].push_back(
                    {reset.assert_time, reset.release_time + params.system_release + params.rx.reset_hold});
            else if (reset.domain == "rx" + std::to_string(l))
                rx_resets[size_t(l)].push_back(
                    {reset.assert_time, std::max(reset.release_time,
                                                 reset.assert_time + params.rx.latency + params.rx.reset_hold)});
        }
    }

    // Rerun the receivers until the drops raised by the aligner are stable
    std::set<std::pair<int, Time>> aligner_drops;
    for (int pass = 0; pass < 6; ++pass) {
        for (int l = 0; l < LINKS; ++l) {
            auto resets = rx_resets[size_t(l)];
            for (const auto& drop : aligner_drops)
                if (drop.first == l) resets.push_back({drop.second, drop.second + params.rx.reset_hold});
            result.rx[size_t(l)] = receive_link(stimulus.links[size_t(l)], resets, stimulus.end, params.rx);
        }

        std::set<std::pair<int, Time>> found;
        for (Era& era : eras) {
            std::vector<uint8_t> bits;
            int64_t first_bx = (era.origin - stimulus.bx_origin) / BX_FS;
            for (size_t n = size_t(std::max<int64_t>(first_bx, 0)); n < stimulus.fast_commands.size(); ++n)
                bits.push_back(stimulus.fast_commands[n]);
            era.timing = decode_fast_commands(bits, stimulus.flywheel != 0);

            std::array<std::vector<StreamWord>, LINKS> items;
            for (int l = 0; l < LINKS; ++l)
                for (const StreamWord& item : result.rx[size_t(l)].items)
                    if (item.time >= era.start && item.time < era.stop) items[size_t(l)].push_back(item);

            AlignerParams aligner;
            aligner.bx_origin = era.origin;
            aligner.seq_latency = params.seq_latency;
            aligner.flip = stimulus.flip;
            aligner.stall_bx = stimulus.stall_limit;
            aligner.edge_margin_bx = params.edge_margin_bx;
            aligner.last_tick = (era.stop - era.origin) / BX_FS;
            int64_t event_count = std::max<int64_t>(0, (era.stop - era.origin) / BX_FS - 1);
            era.aligned = align_events(items, era.timing, event_count, aligner, params.rx.latency);
            for (const LinkDrop& drop : era.aligned.drops)
                if (drop.cause == DropCause::Stall || drop.cause == DropCause::Protocol)
                    found.insert({drop.link, drop.time});
        }
        if (found == aligner_drops) break;
        aligner_drops = found;
    }

    // Run slots, encoder and output links of every era
    for (size_t k = 0; k < eras.size(); ++k) {
        Era& era = eras[k];
        RateParams rate = params.rate;
        rate.engine = params.engine;
        rate.deadline = stimulus.deadline;
        rate.insert_limit = stimulus.insert_limit;
        rate.bx_origin = era.origin;
        rate.seq_latency = params.seq_latency;
        for (auto& framer : rate.framers) framer.start = era.link_start;
        rate.end = era.stop;
        OutputRun output = run_output(era.aligned.events, rate);
        era.summary = output.summary;
        era.lanes = output.lanes;

        // Count the evicted cluster words of each slot, which a truncated event may have cut
        for (size_t i = 0; i < output.events.size(); ++i) {
            const EventOutcome& outcome = output.events[i];
            int slot = int(era.aligned.events[i].seq % SLOTS);
            for (uint32_t cluster : outcome.clusters) era.slot_splits[size_t(slot)] += cluster & 1;
            if (outcome.truncation_possible || unpack_header(outcome.header).truncated) era.splits_exact = false;
        }

        // Range of the events flagged truncated by the end, where the encoder decision lies within 2 us of it
        // or the flag depends on the clock phases
        for (const EventOutcome& outcome : output.events) {
            bool truncated = unpack_header(outcome.header).truncated;
            if (truncated && !outcome.truncation_possible && outcome.decision < era.stop - 2000 * FS_PER_NS)
                ++era.truncated_low;
            if ((truncated || outcome.truncation_possible) && outcome.decision < era.stop + 2000 * FS_PER_NS)
                ++era.truncated_high;
        }

        // Decide what the testbench can compare
        std::vector<std::pair<int64_t, std::string>> edge_seqs;
        for (const EdgeNote& note : era.aligned.edges) {
            edge_seqs.push_back({note.seq, note.text});
            result.edges.push_back("era " + std::to_string(k) + " seq " + std::to_string(note.seq) + ": " + note.text);
        }
        Time guard = k + 1 == eras.size() ? params.tail_guard : params.reset_guard;
        bool tail = false;
        for (size_t i = 0; i < output.events.size(); ++i) {
            EventRecord record;
            record.era = int(k);
            record.event = era.aligned.events[i];
            record.outcome = output.events[i];
            const EventOutcome& outcome = record.outcome;
            if (outcome.last_leave < 0 || outcome.last_leave > era.stop - guard) tail = true;
            if (tail) record.check = Check::Unchecked;
            else if (outcome.truncation_possible) record.check = Check::Header;
            for (const auto& edge : edge_seqs)
                if (std::llabs(edge.first - outcome.seq) < 2 * STALL_BX + 64) record.check = Check::Unchecked;
            if (outcome.last_leave < 0 || outcome.last_leave >= era.stop) {
                if (k + 1 == eras.size()) continue;
                record.check = Check::Unchecked;
            }
            result.events.push_back(record);
        }
        for (const std::string& line : era.aligned.log) result.log.push_back("era " + std::to_string(k) + " " + line);
    }
    result.eras = eras;
    for (int l = 0; l < LINKS; ++l)
        for (const RxLog& entry : result.rx[size_t(l)].edges)
            result.edges.push_back("rx " + std::to_string(l) + " at " + std::to_string(entry.time / FS_PER_NS) +
                                   " ns: " + entry.text);

    // Counters of the last era, because a system reset clears them
    const Era& last = eras.back();
    const AlignerCounters& counters = last.aligned.counters;
    auto add = [&](const std::string& name, int64_t value, bool timing) {
        result.counters.push_back(name + " " + std::to_string(value) + (timing ? " timing" : ""));
    };
    add("FC_UNKNOWN", last.timing.fc_unknown, false);
    add("FC_PARITY", last.timing.fc_parity, false);
    int64_t flywheel_starts = int64_t(last.timing.flywheel_starts.size());
    add("BX_RESETS", int64_t(last.timing.bx_resets.size()) - flywheel_starts, false);
    add("BX_FLYWHEEL", flywheel_starts, false);
    add("SP_EMPTY", counters.sp_empty, false);
    add("SP_OVERFLOW", counters.sp_overflow, false);
    add("EVICTIONS", last.summary.evictions, false);
    int64_t no_link = 0;
    for (const AlignedEvent& event : last.aligned.events) no_link += event.ftype == FTYPE_NO_LINK;
    add("EVENTS_CLOSED", int64_t(last.aligned.events.size()), false);
    add("EVENTS_NO_LINK", no_link, false);
    add("BACKSTOP_CLOSES", counters.backstop_closes, false);
    for (int l = 0; l < LINKS; ++l) {
        std::map<DropCause, int> causes;
        std::map<DropCause, int> either;
        int total = 0;
        for (const LinkDrop& drop : last.aligned.drops) {
            if (drop.link != l) continue;
            ++causes[drop.cause];
            ++total;
            if (drop.either != DropCause::None) ++either[drop.either == DropCause::Disparity ? DropCause::Code : drop.either];
        }
        causes[DropCause::Code] += causes[DropCause::Disparity];
        std::string suffix = "[" + std::to_string(l) + "]";
        add("LATE_HITS" + suffix, counters.late_hits[size_t(l)], false);

        // A protocol error and a receiver fault of one burst may be counted under either cause
        int either_total = 0;
        for (const auto& entry : either) either_total += entry.second;
        auto drops = [&](const std::string& name, DropCause cause) {
            int value = causes[cause];
            int low = cause == DropCause::Protocol ? value - either_total : value;
            int high = cause == DropCause::Protocol ? value : value + either[cause];
            if (low == high)
                add(name + suffix, value, false);
            else
                result.counters.push_back(name + suffix + " " + std::to_string(value) + " range " + std::to_string(low) +
                                          " " + std::to_string(high));
        };
        drops("DROPS_CLOCK", DropCause::Clock);
        drops("DROPS_CODE", DropCause::Code);
        drops("DROPS_ALIGN", DropCause::Alignment);
        drops("DROPS_PROTOCOL", DropCause::Protocol);
        drops("DROPS_STALL", DropCause::Stall);
        drops("DROPS_RESET", DropCause::Reset);
        drops("DROPS_OVERFLOW", DropCause::Overflow);
        add("DROPS_TOTAL" + suffix, total, false);
        add("REJOINS" + suffix, counters.joins[size_t(l)], false);
        // Words next to a join or drop may count either way
        auto words = [&](const std::string& name, int value, int low, int high) {
            if (low == high)
                add(name + suffix, value, false);
            else
                result.counters.push_back(name + suffix + " " + std::to_string(value) + " range " + std::to_string(low) +
                                          " " + std::to_string(high));
        };
        words("SP_WORDS", counters.sp_words[size_t(l)], counters.sp_words_low[size_t(l)],
              counters.sp_words_high[size_t(l)]);
        words("EE_WORDS", counters.ee_words[size_t(l)], counters.ee_words_low[size_t(l)],
              counters.ee_words_high[size_t(l)]);
    }
    result.counters.push_back("TRUNCATED_EVENTS " + std::to_string(last.summary.truncated) + " range " +
                              std::to_string(last.truncated_low) + " " + std::to_string(last.truncated_high));
    for (int m = 0; m < OUT_LINKS; ++m) {
        std::string suffix = "[" + std::to_string(m) + "]";
        add("OUT_EVENTS" + suffix, last.summary.out_events[size_t(m)], true);
        add("OUT_WORDS" + suffix, last.summary.out_words[size_t(m)], true);
        add("OUT_FRAMES" + suffix, last.summary.framing[size_t(m)].frames, true);
        add("OUT_BACKLOG_MAX" + suffix, last.summary.max_backlog[size_t(m)], true);
    }
    // Without any event near the insert limit no SP is skipped, so no cluster is lost
    bool no_skip = last.summary.insert_stops == 0 && last.summary.truncation_possible == 0;
    for (int s = 0; s < SLOTS; ++s) {
        std::string suffix = "[" + std::to_string(s) + "]";
        add("SLOT_EVENTS" + suffix, last.summary.slot_events[size_t(s)], false);
        add("SLOT_CLUSTERS" + suffix, last.summary.slot_clusters[size_t(s)], false);
        add("SLOT_EVICTIONS" + suffix, last.summary.slot_evictions[size_t(s)], false);
        add("SLOT_SKIPPED" + suffix, last.summary.slot_skipped[size_t(s)], !no_skip);
        add("SLOT_QUEUE_MAX" + suffix, last.summary.max_slot_queue[size_t(s)], true);
        add("SLOT_SPLITS" + suffix, last.slot_splits[size_t(s)], !last.splits_exact);
        add("SLOT_LOST" + suffix, 0, !no_skip);
    }
    return result;
}

// result files

bool write_results(const std::string& dir, const SystemResult& result, std::string& error) {
    char text[256];
    auto open = [&](const std::string& name, std::ofstream& out) {
        out.open(dir + "/" + name);
        if (!out) error = "cannot write " + dir + "/" + name;
        return bool(out);
    };

    // Expected words per output link
    for (int m = 0; m < OUT_LINKS; ++m) {
        std::ofstream out;
        if (!open("expected_link" + std::to_string(m) + ".txt", out)) return false;
        out << "# expected words of output link " << m << ", written by readout_model\n";
        out << "# fill words (header 00000200, FTYPE 2) are not listed, discard them on receipt\n";
        int era = -1;
        for (const EventRecord& record : result.events) {
            if (record.outcome.link != m) continue;
            if (record.era != era) {
                era = record.era;
                out << "era " << era << "\n";
            }
            std::snprintf(text, sizeof text, "H %08X %lld %s\n", record.outcome.header,
                          (long long)record.outcome.seq, check_name(record.check));
            out << text;
            for (uint32_t cluster : record.outcome.clusters) {
                std::snprintf(text, sizeof text, "C %08X\n", cluster);
                out << text;
            }
        }
    }

    // Event metadata
    {
        std::ofstream out;
        if (!open("events.txt", out)) return false;
        out << "# era seq link bxid clusters fsize check truncation_possible close_seq missing lost ftype epoch "
               "last_ee_ns leave_ns latency_ns\n";
        for (const EventRecord& record : result.events) {
            const EventOutcome& o = record.outcome;
            HeaderWord header = unpack_header(o.header);
            double last_ee = o.last_ee_pins < 0 ? -1 : double(o.last_ee_pins) / FS_PER_NS;
            double leave = double(o.last_leave) / FS_PER_NS;
            double latency = o.last_ee_pins < 0 ? -1 : leave - last_ee;
            std::snprintf(text, sizeof text, "%d %lld %d %d %d %d %s %d %lld %X %d %d %d %.1f %.1f %.1f\n", record.era,
                          (long long)o.seq, o.link, header.bxid, o.count, header.fsize, check_name(record.check),
                          int(o.truncation_possible), (long long)record.event.close_seq, record.event.missing,
                          int(header.lost), header.ftype, int(header.epoch_start), last_ee, leave, latency);
            out << text;
        }
    }

    // Counters
    {
        std::ofstream out;
        if (!open("counters.txt", out)) return false;
        out << "# register value, timing marks a figure that depends on the clock phases, range low high the\n";
        out << "# values allowed where a protocol error and a receiver fault may be counted either way or where\n";
        out << "# words next to a join or drop may be counted either way, and DROPS_TOTAL the sum of the DROPS_\n";
        out << "# counters of a link\n";
        for (const std::string& line : result.counters) out << line << "\n";
    }

    // Log and timing edges
    {
        std::ofstream out;
        if (!open("model.log", out)) return false;
        for (const std::string& line : result.log) out << line << "\n";
        for (int l = 0; l < LINKS; ++l)
            for (const RxLog& entry : result.rx[size_t(l)].log) {
                std::snprintf(text, sizeof text, "rx %d at %.1f ns: %s\n", l, double(entry.time) / FS_PER_NS,
                              entry.text.c_str());
                out << text;
            }
        for (const std::string& line : result.edges) out << "edge " << line << "\n";
    }

    // Output lanes as the model sends them, one segment per era
    for (int m = 0; m < OUT_LINKS; ++m) {
        std::ofstream out;
        if (!open("out_link" + std::to_string(m) + ".lanes", out)) return false;
        out << "readout-output-lanes 1\n";
        out << "segments " << result.eras.size() << "\n";
        for (const Era& era : result.eras) {
            const auto& lanes = era.lanes[size_t(m)];
            out << "segment " << era.link_start << " " << NOMINAL_BIT_FS << " " << lanes[0].size() << "\n";
            for (const auto& lane : lanes) {
                for (size_t i = 0; i < lane.size(); ++i) {
                    std::snprintf(text, sizeof text, "%03X", lane[i]);
                    out << text << ((i % 24 == 23 || i + 1 == lane.size()) ? "\n" : " ");
                }
            }
        }
    }
    return true;
}

}  // namespace readout
