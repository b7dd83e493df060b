// Spy capture streams

#include "spy.hpp"

#include <cstdio>
#include <fstream>

namespace readout {

uint32_t spy_ee_word(uint32_t payload) {
    uint32_t closing = (payload >> 13) & 1;
    uint32_t epoch = (payload >> 12) & 1;
    uint32_t bxid = payload & 0xFFF;
    return 0xFFC00000u | (epoch << 21) | (bxid << 9) | closing;
}

bool write_spy_streams(const std::string& out_dir, const std::array<std::vector<LinkWord>, LINKS>& words,
                       std::string& error) {
    for (int l = 0; l < LINKS; ++l) {
        std::string path = out_dir + "/spy_link" + std::to_string(l) + ".txt";
        std::ofstream out(path);
        if (!out) {
            error = "cannot write " + path;
            return false;
        }
        out << "readout-spy 1\n";
        out << "# stored word and its BX, in link order\n";
        for (const LinkWord& word : words[size_t(l)]) {
            uint32_t stored = 0;
            if (word.kind == WordKind::Ee) {
                stored = spy_ee_word(word.data);
            } else if (word.kind == WordKind::Sp) {
                if (((word.data >> 1) & 0xFF) == 0) continue;
                stored = word.data;
            } else {
                continue;
            }
            char line[40];
            std::snprintf(line, sizeof line, "%08X %lld\n", stored, static_cast<long long>(word.bx));
            out << line;
        }
        if (!out) {
            error = "cannot write " + path;
            return false;
        }
    }
    return true;
}

}  // namespace readout
