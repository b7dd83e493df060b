// Engine slot testbench

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_slot.h"
#include "Vengine_slot___024root.h"
#include "verilated.h"

namespace {

struct Sp {
    unsigned chip, column, row, hitmap, isolated;
};

struct Event {
    std::vector<Sp> sps;
    std::vector<uint32_t> clusters;
    bool aged = false;
    int evictions = 0;
    int charge = 0;
};

struct Vectors {
    int matrices = 0, labels = 0, window_rows = 0;
    std::vector<Event> events;
};

bool fail_load(const std::string& path, int line, const std::string& text) {
    std::fprintf(stderr, "%s:%d: cannot parse \"%s\"\n", path.c_str(), line, text.c_str());
    return false;
}

bool load(const std::string& path, Vectors& vectors) {
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", path.c_str());
        return false;
    }
    std::string text;
    int line = 0;
    Event event;
    bool inside = false;
    bool charged = false;
    while (std::getline(file, text)) {
        ++line;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream words(text);
        std::string key;
        words >> key;
        if (key == "params") {
            if (!(words >> vectors.matrices >> vectors.labels >> vectors.window_rows))
                return fail_load(path, line, text);
        } else if (key == "event" && !inside) {
            std::string index, flag;
            if (!(words >> index)) return fail_load(path, line, text);
            event = Event();
            event.aged = (words >> flag) && flag == "aged";
            inside = true;
            charged = false;
        } else if (key == "sp" && inside) {
            Sp sp;
            if (!(words >> sp.chip >> sp.column >> sp.row >> std::hex >> sp.hitmap >> std::dec >> sp.isolated))
                return fail_load(path, line, text);
            if (sp.chip > 7 || sp.column > 127 || sp.row > 63 || sp.hitmap == 0 || sp.hitmap > 255)
                return fail_load(path, line, text);
            if (!event.sps.empty() && event.sps.back().chip > sp.chip) return fail_load(path, line, text);
            event.sps.push_back(sp);
        } else if (key == "cluster" && inside) {
            uint32_t word;
            if (!(words >> std::hex >> word)) return fail_load(path, line, text);
            event.clusters.push_back(word);
        } else if (key == "charge" && inside) {
            int engine_sps, engine_clusters;
            if (!(words >> event.evictions >> engine_sps >> engine_clusters >> event.charge))
                return fail_load(path, line, text);
            charged = true;
        } else if (key == "end" && inside && charged) {
            vectors.events.push_back(event);
            inside = false;
        } else {
            return fail_load(path, line, text);
        }
    }
    if (inside) return fail_load(path, line, "missing end");
    if (vectors.matrices == 0) return fail_load(path, line, "missing params");
    return true;
}

// input.txt and expected.txt from the model's vector writer
bool load_pair(const std::string& input_path, const std::string& expected_path, Vectors& vectors) {
    std::ifstream input(input_path), expected(expected_path);
    if (!input || !expected) {
        std::fprintf(stderr, "cannot open %s or %s\n", input_path.c_str(), expected_path.c_str());
        return false;
    }
    std::string text;
    int line = 0;
    int chip_left = 0;
    int chip_now = -1;
    bool inside = false;
    Event event;
    while (std::getline(input, text)) {
        ++line;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream words(text);
        std::string key;
        words >> key;
        if (key == "params") {
            if (!(words >> vectors.matrices >> vectors.labels >> vectors.window_rows))
                return fail_load(input_path, line, text);
        } else if (key == "event") {
            if (inside) vectors.events.push_back(event);
            event = Event();
            inside = true;
            chip_now = -1;
        } else if (key == "chip" && inside && chip_left == 0) {
            if (!(words >> chip_now >> chip_left) || chip_now < 0 || chip_now > 7 || chip_left < 0)
                return fail_load(input_path, line, text);
        } else if (inside && chip_left > 0 && text.size() == 7) {
            unsigned value = unsigned(std::stoul(text, nullptr, 16));
            Sp sp{value >> 22, (value >> 15) & 127, (value >> 9) & 63, (value >> 1) & 255, value & 1};
            if (int(sp.chip) != chip_now || sp.hitmap == 0) return fail_load(input_path, line, text);
            event.sps.push_back(sp);
            --chip_left;
        } else {
            return fail_load(input_path, line, text);
        }
    }
    if (inside) vectors.events.push_back(event);

    line = 0;
    size_t index = 0;
    long words_left = 0;
    int matrices = 0, labels = 0, rows = 0;
    while (std::getline(expected, text)) {
        ++line;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream words(text);
        std::string key;
        if (words_left > 0) {
            uint32_t word;
            if (!(words >> std::hex >> word)) return fail_load(expected_path, line, text);
            vectors.events[index - 1].clusters.push_back(word);
            --words_left;
            continue;
        }
        words >> key;
        if (key == "params") {
            if (!(words >> matrices >> labels >> rows)) return fail_load(expected_path, line, text);
        } else if (key == "event" && index < vectors.events.size()) {
            size_t number;
            Event& target = vectors.events[index++];
            if (!(words >> number >> words_left >> target.evictions >> target.charge) || number != index - 1)
                return fail_load(expected_path, line, text);
        } else {
            return fail_load(expected_path, line, text);
        }
    }
    if (index != vectors.events.size() || words_left != 0) return fail_load(expected_path, line, "events missing");
    if (matrices != vectors.matrices || labels != vectors.labels || rows != vectors.window_rows)
        return fail_load(expected_path, line, "params differ from the input");
    return true;
}

// model charge: 2 + max(N, 2M + V + K)
int charge_of(const Event& event) {
    int sps = int(event.sps.size());
    int engine_sps = 0;
    int engine_clusters = 0;
    for (const Sp& sp : event.sps) engine_sps += sp.isolated ? 0 : 1;
    for (uint32_t word : event.clusters) engine_clusters += (word >> 3) & 1 ? 0 : 1;
    int work = 2 * engine_sps + event.evictions + engine_clusters;
    return 2 + (sps > work ? sps : work);
}

// packed fields of descriptor_t and event_summary_t, most significant first
struct Field {
    int width;
    uint64_t value;
};

void pack(uint32_t* words, int total, const std::vector<Field>& fields) {
    std::memset(words, 0, size_t((total + 31) / 32) * 4);
    int position = total;
    for (const Field& field : fields) {
        position -= field.width;
        for (int bit = 0; bit < field.width; ++bit)
            if ((field.value >> bit) & 1) words[(position + bit) / 32] |= 1u << ((position + bit) % 32);
    }
}

uint64_t extract(const uint32_t* words, int position, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        if ((words[(position + bit) / 32] >> ((position + bit) % 32)) & 1) value |= uint64_t(1) << bit;
    return value;
}

}  // namespace

int main(int argc, char** argv) {
    std::string path;
    std::string expected_path;
    bool stalls = false;
    unsigned seed = 1;
    uint64_t reset_at = 0;
    uint64_t reset_length = 8;
    bool reset_on_insert = false;
    bool upset = false;
    for (int index = 1; index < argc; ++index) {
        if (!std::strcmp(argv[index], "--stall")) stalls = true;
        else if (!std::strcmp(argv[index], "--seed") && index + 1 < argc) seed = unsigned(std::atoi(argv[++index]));
        else if (!std::strcmp(argv[index], "--reset") && index + 1 < argc) reset_at = uint64_t(std::atoll(argv[++index]));
        else if (!std::strcmp(argv[index], "--reset-cycles") && index + 1 < argc)
            reset_length = uint64_t(std::atoll(argv[++index]));
        else if (!std::strcmp(argv[index], "--on-insert")) reset_on_insert = true;
        else if (!std::strcmp(argv[index], "--upset")) upset = true;
        else if (argv[index][0] != '+' && path.empty()) path = argv[index];
        else if (argv[index][0] != '+') expected_path = argv[index];
    }
    // The tx reset ends a core cycle ahead of the core reset, so a one-cycle
    // reset would leave the tx domain out.
    if (path.empty() || reset_length < 2) {
        std::fprintf(stderr, "usage: engine_tb CASES | INPUT EXPECTED [--stall] [--seed N] [--reset CYCLE]\n"
                             "       [--reset-cycles N (2 or more)] [--on-insert] [--upset] [+verilator+...]\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    Vectors vectors;
    if (expected_path.empty() ? !load(path, vectors) : !load_pair(path, expected_path, vectors)) {
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    if (vectors.matrices != TB_MATRICES || vectors.labels != TB_LABELS || vectors.window_rows != TB_WINDOW_ROWS) {
        std::fprintf(stderr, "%s is for %d matrices, %d labels, %d rows, the slot has %d, %d, %d\n",
                     path.c_str(), vectors.matrices, vectors.labels, vectors.window_rows, TB_MATRICES,
                     TB_LABELS, TB_WINDOW_ROWS);
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    const std::vector<Event>& events = vectors.events;
    const size_t count = events.size();
    std::printf("%s: %zu events, %s%s%s\n", path.c_str(), count, stalls ? "random stalls" : "no stalls",
                reset_at ? ", both domains reset in mid-traffic" : "",
                upset ? (reset_at ? ", accumulator upset as the mid-traffic reset asserts"
                              : ", accumulator upset as the first reset asserts") : "");

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (context->randReset() == 2)
        std::printf("  random start of every register and memory, seed %d\n", context->randSeed());
    auto slot = std::make_unique<Vengine_slot>(context.get());
    std::mt19937 random(seed);

    // The accumulator's operation registers are public through upset.vlt.
    Vengine_slot___024root& root = *slot->rootp;
    auto accumulator_inserting = [&]() {
        return root.engine_slot__DOT__accumulators__DOT__current_valid &&
               root.engine_slot__DOT__accumulators__DOT__current_insert;
    };

    // Load a finished insert of no label with a full total, as an upset of the
    // accumulator as the reset asserts could leave it.
    auto upset_accumulator = [&]() {
        root.engine_slot__DOT__accumulators__DOT__current_valid = 1;
        root.engine_slot__DOT__accumulators__DOT__current_insert = 1;
        root.engine_slot__DOT__accumulators__DOT__current_last = 1;
        root.engine_slot__DOT__accumulators__DOT__current_label = 0;
        root.engine_slot__DOT__accumulators__DOT__running = (uint64_t(1) << 41) - 1;
    };

    const uint64_t core_period = 11667;
    const uint64_t tx_period = 6667;
    uint64_t next_core = 0, next_tx = 3000;
    bool core_high = false, tx_high = false;
    uint64_t core_cycle = 0;

    // input side
    size_t next_event = 0;
    size_t feeding = count;
    size_t next_sp = 0;
    std::vector<uint64_t> accepted(count, 0), summarised(count, 0);
    size_t summaries_written = 0;
    long evict_pulses = 0;

    // output side: the summaries and the cluster words come as two streams
    size_t reading = 0;
    size_t cluster_event = 0;
    size_t word_index = 0;
    auto want_words = [&](size_t event) -> size_t {
        return events[event].aged ? 0 : events[event].clusters.size();
    };
    auto skip_empty = [&]() {
        while (cluster_event < count && word_index >= want_words(cluster_event)) {
            ++cluster_event;
            word_index = 0;
        }
    };
    skip_empty();

    // The testbench is the encoder's end of the link. It grants one summary and
    // eight cluster credits after the reset, buffers every word that arrives,
    // and returns a credit, one a cycle, for every word it takes out.
    const int summary_depth = 1;
    const int cluster_depth = 8;
    int summary_buffered = 0, cluster_buffered = 0;
    int summary_owed = 0, cluster_owed = 0;
    long credit_errors = 0;
    std::vector<int> bad(count, 0);
    long mismatches = 0;

    auto report = [&](size_t event, const char* what, uint64_t got, uint64_t want) {
        bad[event] = 1;
        if (++mismatches <= 30)
            std::printf("  event %zu: %s is %llx, expected %llx\n", event, what, (unsigned long long)got,
                        (unsigned long long)want);
    };

    // Space the close times of neighbouring events wider than the insert
    // limit, so an SP tested against the previous event's close time is seen.
    auto close_of = [](size_t event) -> uint64_t { return (event * 97) & 0xFFFF; };

    auto drive_core = [&]() {
        slot->ev_valid = 0;
        slot->sp_valid = 0;
        slot->insert_limit = 50;
        if (feeding == count && next_event < count) {
            const Event& event = events[next_event];
            uint64_t counts[8] = {0};
            for (const Sp& sp : event.sps) ++counts[sp.chip];
            uint64_t chip_count = 0;
            for (int chip = 7; chip >= 0; --chip) chip_count = (chip_count << 6) | counts[chip];
            uint64_t close = close_of(next_event);
            pack(slot->ev.data(), 16 + 12 + 4 + 1 + 1 + 2 + 16 + 48 + 72,
                 {{16, next_event & 0xFFFF}, {12, next_event % 3564}, {4, next_event & 15}, {1, 0},
                  {1, next_event % 7 == 0}, {2, next_event & 1}, {16, close}, {48, chip_count}, {72, 0}});
            slot->ev_valid = !stalls || random() % 4 != 0;
        }
        if (feeding < count && next_sp < events[feeding].sps.size()) {
            const Sp& sp = events[feeding].sps[next_sp];
            slot->sp = (sp.chip << 22) | (sp.column << 15) | (sp.row << 9) | (sp.hitmap << 1) | sp.isolated;
            slot->sp_valid = !stalls || random() % 3 != 0;
        }
    };

    // The slot applies now_seq to the SPs it takes in the next cycle, so the
    // sequence number is set after this cycle's handshakes for the SP that
    // will be offered next.
    auto drive_seq = [&](bool ev_fire, bool sp_fire) {
        size_t offered = feeding, index = next_sp;
        if (ev_fire) {
            offered = next_event;
            index = 0;
            if (events[offered].sps.empty()) offered = count;
        }
        if (sp_fire && offered < count && ++index == events[offered].sps.size()) offered = count;
        if (offered == count) return;
        uint64_t close = close_of(offered);
        slot->now_seq = uint16_t(close + (events[offered].aged ? 100 : index % 40));
    };

    auto drive_tx = [&]() {
        bool open = !stalls || random() % 3 != 0;
        if (open && summary_buffered > 0) {
            --summary_buffered;
            ++summary_owed;
        }
        open = !stalls || random() % 3 != 0;
        if (open && cluster_buffered > 0) {
            --cluster_buffered;
            ++cluster_owed;
        }
        slot->sum_ready = summary_owed > 0;
        slot->clu_ready = cluster_owed > 0;
        summary_owed -= slot->sum_ready;
        cluster_owed -= slot->clu_ready;
    };

    // reset both domains together
    slot->rst_core = 1;
    slot->rst_tx = 1;
    slot->clk_core = 0;
    slot->clk_tx = 0;
    slot->eval();
    uint64_t reset_cycles = 0;
    std::vector<int> dropped(count, 0);
    bool after_reset = false;
    bool reset_pending = reset_at > 0;

    uint64_t idle = 0;
    const uint64_t limit = 2000 + 300 * uint64_t(count) + 50 * uint64_t(count) * (stalls ? 6 : 1);
    while ((reading < count || cluster_event < count) && core_cycle < limit) {
        if (next_core <= next_tx) {
            context->time(next_core);
            if (!core_high) {
                // reset both domains in mid-traffic, dropping the events in flight
                if (reset_pending && core_cycle >= reset_at && (!reset_on_insert || accumulator_inserting())) {
                    reset_pending = false;
                    reset_cycles = 0;
                    if (cluster_event < reading) reading = cluster_event;
                    for (size_t index = reading; index < next_event; ++index) dropped[index] = 1;
                    std::printf("  reset of %llu cycles at core cycle %llu%s drops events %zu to %zu\n",
                                (unsigned long long)reset_length, (unsigned long long)core_cycle,
                                accumulator_inserting() ? ", an insert in flight," : "", reading, next_event);
                    reading = next_event;
                    cluster_event = next_event;
                    word_index = 0;
                    skip_empty();
                    feeding = count;
                    after_reset = true;
                }
                if (reset_cycles < reset_length) {
                    if (upset && reset_cycles == 0 && (!reset_at || after_reset)) upset_accumulator();
                    ++reset_cycles;
                    slot->rst_core = 1;
                } else {
                    slot->rst_core = 0;
                    drive_core();
                }
                slot->eval();
                bool ev_fire = !slot->rst_core && slot->ev_valid && slot->ev_ready;
                bool sp_fire = !slot->rst_core && slot->sp_valid && slot->sp_ready;
                // count pulses out of reset only, because the first cycle of the
                // reset still shows the start value of the pulse registers
                if (!slot->rst_core && slot->event_pulse) {
                    if (summaries_written < count) summarised[summaries_written] = core_cycle;
                    ++summaries_written;
                }
                if (!slot->rst_core) evict_pulses += slot->evict_pulse;
                if (!slot->rst_core) drive_seq(ev_fire, sp_fire);
                slot->clk_core = 1;
                slot->eval();
                ++core_cycle;
                if (after_reset && !slot->rst_core) {
                    after_reset = false;
                    if (!ev_fire && slot->ev_valid) {
                        std::printf("  no descriptor taken in the first cycle after the reset\n");
                        bad[next_event < count ? next_event : 0] = 1;
                    }
                }
                if (ev_fire) {
                    accepted[next_event] = core_cycle;
                    feeding = next_event++;
                    next_sp = 0;
                    if (events[feeding].sps.empty()) feeding = count;
                }
                if (sp_fire && feeding < count) {
                    if (++next_sp == events[feeding].sps.size()) feeding = count;
                }
                if (!ev_fire && !sp_fire) ++idle;
            } else {
                slot->clk_core = 0;
                slot->eval();
            }
            core_high = !core_high;
            next_core += core_period / 2;
        } else {
            context->time(next_tx);
            if (!tx_high) {
                bool rst_before = slot->rst_tx;
                slot->rst_tx = reset_cycles < reset_length;
                if (slot->rst_tx) {
                    summary_buffered = cluster_buffered = 0;
                    summary_owed = cluster_owed = 0;
                } else if (rst_before) {
                    summary_owed = summary_depth;
                    cluster_owed = cluster_depth;
                }
                drive_tx();
                slot->eval();
                if (!slot->rst_tx && slot->sum_valid && ++summary_buffered > summary_depth) {
                    if (++credit_errors <= 3) std::printf("  summary sent without a credit\n");
                    bad[reading < count ? reading : 0] = 1;
                }
                if (!slot->rst_tx && slot->clu_valid && ++cluster_buffered > cluster_depth) {
                    if (++credit_errors <= 3) std::printf("  cluster word sent without a credit\n");
                    bad[cluster_event < count ? cluster_event : 0] = 1;
                }
                if (!slot->rst_tx && slot->sum_valid && reading >= count) {
                    std::printf("  summary after the last event\n");
                    bad[0] = 1;
                } else if (!slot->rst_tx && slot->sum_valid) {
                    uint32_t words[2] = {uint32_t(slot->summary), uint32_t(slot->summary >> 32)};
                    const Event& event = events[reading];
                    uint64_t close = close_of(reading);
                    bool evicted = false;
                    for (uint32_t word : event.clusters) evicted = evicted || ((word & 9) == 1);
                    size_t want_count = event.aged ? 0 : event.clusters.size();
                    // event_summary_t from bit 0 up
                    if (extract(words, 0, 16) != close) report(reading, "close time", extract(words, 0, 16), close);
                    if (extract(words, 16, 1) != (reading % 7 == 0)) report(reading, "epoch", extract(words, 16, 1), reading % 7 == 0);
                    if (extract(words, 17, 1) != (evicted ? 1u : 0u)) report(reading, "evicted flag", extract(words, 17, 1), evicted);
                    if (extract(words, 18, 1) != (event.aged && !event.sps.empty() ? 1u : 0u))
                        report(reading, "lost flag", extract(words, 18, 1), event.aged && !event.sps.empty());
                    if (extract(words, 19, 4) != (reading & 15)) report(reading, "missing", extract(words, 19, 4), reading & 15);
                    if (extract(words, 23, 2) != (reading & 1)) report(reading, "ftype", extract(words, 23, 2), reading & 1);
                    if (extract(words, 25, 10) != want_count) report(reading, "count", extract(words, 25, 10), want_count);
                    if (extract(words, 35, 12) != reading % 3564) report(reading, "bxid", extract(words, 35, 12), reading % 3564);
                    if (extract(words, 47, 16) != (reading & 0xFFFF)) report(reading, "seq", extract(words, 47, 16), reading & 0xFFFF);
                    if (++reading % 500 == 0) std::printf("  %zu events read\n", reading);
                }
                if (!slot->rst_tx && slot->clu_valid && cluster_event >= count) {
                    std::printf("  cluster word after the last event\n");
                    bad[0] = 1;
                } else if (!slot->rst_tx && slot->clu_valid) {
                    const Event& event = events[cluster_event];
                    uint32_t want = event.clusters[word_index];
                    if (slot->clu_data != want) report(cluster_event, "cluster word", slot->clu_data, want);
                    ++word_index;
                    skip_empty();
                }
                slot->clk_tx = 1;
                slot->eval();
            } else {
                slot->clk_tx = 0;
                slot->eval();
            }
            tx_high = !tx_high;
            next_tx += tx_period / 2;
        }
    }

    if (credit_errors) std::printf("  %ld words sent without a credit\n", credit_errors);
    if (reset_pending) {
        std::printf("  no reset: %s core cycle %llu\n",
                    reset_on_insert ? "no insert in flight from" : "the run ended before", (unsigned long long)reset_at);
        bad[0] = 1;
    }
    if (cluster_event < reading) reading = cluster_event;
    bool finished = reading == count;
    if (!finished) std::printf("  time-out after %llu core cycles, %zu of %zu events read\n",
                               (unsigned long long)core_cycle, reading, count);

    // cycles per event against the model charge
    // Events are fed back to back, so each summary must come within the summed
    // charge of all events up to it, plus the latency of the slot, taken as the
    // 17 cycles an empty event needs from its descriptor to its summary.
    const long latency = 17;
    long total_evictions = 0;
    long over = 0;
    long worst = 0;
    long lag = 0;
    long charged = 0;
    for (size_t index = 0; index < count && index < summaries_written; ++index) {
        const Event& event = events[index];
        total_evictions += event.evictions;
        int charge = event.aged ? 2 + int(event.sps.size()) : charge_of(event);
        if (!event.aged && charge != event.charge) report(index, "charge in file", uint64_t(event.charge), uint64_t(charge));
        if (stalls || reset_at) continue;
        charged += charge;
        long behind = long(summarised[index] - accepted[0]) - charged;
        if (behind > lag) lag = behind;
        if (behind > latency) bad[index] = 1;
        long cost = index == 0 ? long(summarised[0] - accepted[0]) : long(summarised[index] - summarised[index - 1]);
        if (index > 0 && cost > charge) {
            if (over < 3)
                std::printf("  event %zu: %ld cycles after the previous summary, charge %d\n", index, cost, charge);
            ++over;
            if (cost - charge > worst) worst = cost - charge;
        }
    }
    if (!stalls && !reset_at && count > 0) {
        std::printf("  the first event took %llu cycles from its descriptor to its summary\n",
                    (unsigned long long)(summarised[0] - accepted[0]));
        std::printf("  %ld cycles for %zu events against a summed charge of %ld\n",
                    long(summarised[count - 1] - accepted[0]), count, charged);
        std::printf("  largest lag behind the summed charge %ld cycles (latency allowance %ld)\n", lag, latency);
        std::printf("  %ld events came later than their charge after the previous summary, worst by %ld\n",
                    over, worst);
    }
    if (evict_pulses != total_evictions && finished && !reset_at) {
        std::printf("  %ld eviction pulses, expected %ld\n", evict_pulses, total_evictions);
        bad[0] = 1;
    }

    size_t failed = 0;
    size_t lost = 0;
    for (size_t index = 0; index < count; ++index) {
        if (dropped[index] && !bad[index]) ++lost;
        else failed += bad[index] || index >= reading;
    }
    if (lost) std::printf("  %zu events were dropped by the reset and are not counted\n", lost);
    std::printf("%zu passed, %zu failed\n", count - lost - failed, failed);
    slot->final();
    return failed == 0 ? 0 : 1;
}
