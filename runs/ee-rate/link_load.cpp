// Link load of a case

#include <cstdio>
#include <string>

#include "case.hpp"
#include "generator.hpp"

using namespace readout;

int main(int argc, char** argv) {
    CaseDef def;
    std::string error;
    if (argc != 3) {
        std::fprintf(stderr, "usage: link_load CONFIG CASE\n");
        return 2;
    }
    if (!load_case(argv[2], def, error)) {
        std::fprintf(stderr, "link_load: %s\n", error.c_str());
        return 1;
    }
    GeneratorConfig config = GeneratorConfig::load(argv[1]);
    std::array<std::vector<LinkWord>, LINKS> words;
    build_stimulus(def, config, nullptr, &words);

    // Count from 40 BX after the first BX reset to 40 BX before the end
    const double bx_fs = 25e6;
    const double bit_fs = 1e9 / 600.0;
    const int64_t first = def.bx_resets.empty() ? 0 : def.bx_resets.front();
    const double from = double(first + 40) * bx_fs;
    const double to = double(def.end_bx - 40) * bx_fs;
    const double span = (to - from) / bx_fs;

    for (int link = 0; link < LINKS; ++link) {
        long sps = 0, ees = 0, idles = 0;
        double last = -1, gap = 0;
        for (const LinkWord& word : words[size_t(link)]) {
            double at = double(word.arrival) * bit_fs;
            if (at < from || at > to) continue;
            if (word.kind == WordKind::Sp) {
                ++sps;
            } else if (word.kind == WordKind::Ee) {
                ++ees;
                if (last >= 0 && at - last > gap) gap = at - last;
                last = at;
            } else {
                ++idles;
            }
        }
        std::printf("link %d: %.3f SP/BX, %.3f EE/BX (one every %.2f BX), %.3f idle slots/BX, longest EE gap %.1f BX\n",
                    link, sps / span, ees / span, ees ? span / ees : 0.0, idles / span, gap / bx_fs);
    }
    return 0;
}
