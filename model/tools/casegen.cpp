// Top-level case generator

#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "case.hpp"
#include "spy.hpp"

using namespace readout;

static int usage() {
    std::fprintf(stderr, "usage: casegen --config FILE --case FILE --out DIR\n");
    return 2;
}

int main(int argc, char** argv) {
    std::string config_path, case_path, out_dir;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string arg = argv[i];
        if (arg == "--config") config_path = argv[i + 1];
        else if (arg == "--case") case_path = argv[i + 1];
        else if (arg == "--out") out_dir = argv[i + 1];
        else return usage();
    }
    if (config_path.empty() || case_path.empty() || out_dir.empty()) return usage();

    CaseDef def;
    std::string error;
    if (!load_case(case_path, def, error)) {
        std::fprintf(stderr, "casegen: %s\n", error.c_str());
        return 1;
    }
    GeneratorConfig config;
    try {
        config = GeneratorConfig::load(config_path);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "casegen: %s\n", e.what());
        return 1;
    }

    std::printf("casegen: %s, %lld BX\n", def.name.c_str(), (long long)def.end_bx);
    std::array<std::vector<LinkWord>, LINKS> link_words;
    Stimulus stimulus;
    try {
        stimulus = build_stimulus(def, config, nullptr, &link_words);
    } catch (const std::runtime_error& e) {
        std::fprintf(stderr, "casegen: %s\n", e.what());
        return 1;
    }
    mkdir(out_dir.c_str(), 0755);
    if (!write_spy_streams(out_dir, link_words, error)) {
        std::fprintf(stderr, "casegen: %s\n", error.c_str());
        return 1;
    }
    std::string stimulus_path = out_dir + "/stimulus.txt";
    if (!write_stimulus(stimulus_path, stimulus)) {
        std::fprintf(stderr, "casegen: cannot write %s\n", stimulus_path.c_str());
        return 1;
    }

    // Run the model on the file just written, as the testbench will read it
    Stimulus again;
    if (!read_stimulus(stimulus_path, again, error)) {
        std::fprintf(stderr, "casegen: %s\n", error.c_str());
        return 1;
    }
    SystemParams params;
    SystemResult result = run_system(again, params);
    if (!write_results(out_dir, result, error)) {
        std::fprintf(stderr, "casegen: %s\n", error.c_str());
        return 1;
    }

    // Append the counts that the case states for counters the model does not figure
    {
        std::ifstream case_in(case_path);
        std::ifstream model_in(out_dir + "/counters.txt");
        std::vector<std::string> model_lines;
        std::string line;
        while (std::getline(model_in, line)) model_lines.push_back(line);
        model_in.close();
        std::ofstream out(out_dir + "/counters.txt", std::ios::app);
        while (std::getline(case_in, line)) {
            std::istringstream words(line);
            std::string key, name;
            long long value = 0;
            if (!(words >> key) || key != "counter") continue;
            words >> name >> value;
            for (const std::string& model_line : model_lines)
                if (model_line.compare(0, name.size() + 1, name + " ") == 0) {
                    std::fprintf(stderr, "casegen: the model already gives %s\n", name.c_str());
                    return 1;
                }
            out << name << " " << value << "\n";
            std::printf("casegen: %s %lld stated by the case\n", name.c_str(), value);
        }
        if (!case_in.eof() || !out) {
            std::fprintf(stderr, "casegen: cannot add the case's counters to %s/counters.txt\n", out_dir.c_str());
            return 1;
        }
    }

    // Check the case against its own expectations
    int failures = 0;
    int exact = 0, header = 0, unchecked = 0, truncated = 0;
    for (const EventRecord& record : result.events) {
        if (record.check == Check::Exact) ++exact;
        else if (record.check == Check::Header) ++header;
        else ++unchecked;
        truncated += unpack_header(record.outcome.header).truncated;
    }
    int drops = 0;
    for (const Era& era : result.eras) drops += int(era.aligned.drops.size());
    std::printf("casegen: %zu events, %d exact, %d header only, %d unchecked, %d truncated, %d drops\n",
                result.events.size(), exact, header, unchecked, truncated, drops);
    for (const Era& era : result.eras)
        for (const std::string& line : era.aligned.log) std::printf("casegen:   %s\n", line.c_str());
    for (const std::string& edge : result.edges) {
        std::printf("casegen: FAIL timing edge, %s\n", edge.c_str());
        ++failures;
    }
    if (def.expect_drops >= 0 && drops != def.expect_drops) {
        std::printf("casegen: FAIL %d drops, the case expects %d\n", drops, def.expect_drops);
        ++failures;
    }
    if (exact < def.min_exact) {
        std::printf("casegen: FAIL %d exact events, the case expects at least %d\n", exact, def.min_exact);
        ++failures;
    }

    // Run again at the slow end of the RTL's ranges. The receiver counts
    // alignment columns up to 2.2 us after its clock starts or its reset ends.
    SystemParams slower = params;
    slower.rx.latency += 190 * FS_PER_NS;
    slower.rx.lock += 1800 * FS_PER_NS;
    slower.seq_latency += 70 * FS_PER_NS;
    SystemResult other = run_system(again, slower);
    std::map<std::pair<int, int64_t>, const EventRecord*> exact_other;
    for (const EventRecord& record : other.events)
        if (record.check == Check::Exact) exact_other[{record.era, record.outcome.seq}] = &record;
    int compared = 0, differ = 0;
    for (const EventRecord& record : result.events) {
        auto found = exact_other.find({record.era, record.outcome.seq});
        if (record.check != Check::Exact || found == exact_other.end()) continue;
        ++compared;
        if (found->second->outcome.header != record.outcome.header ||
            found->second->outcome.clusters != record.outcome.clusters)
            ++differ;
    }
    std::printf("casegen: with receiver latency +190 ns, lock +1800 ns and sequence latency +70 ns, %d of %d exact "
                "events differ, "
                "%zu timing edges\n", differ, compared, other.edges.size());
    for (const std::string& edge : other.edges) std::printf("casegen:   slow run edge, %s\n", edge.c_str());
    if (differ > 0 || !other.edges.empty()) {
        std::printf("casegen: FAIL the expected words depend on the assumed latencies\n");
        ++failures;
    }
    std::printf("casegen: %s written to %s\n", failures ? "FAIL" : "pass", out_dir.c_str());
    return failures ? 1 : 0;
}
