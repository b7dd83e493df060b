// Spy capture streams
#pragma once

#include <array>
#include <string>
#include <vector>

#include "generator.hpp"

namespace readout {

// Spy form of an EE payload: hitmap zero, epoch, BXID and the closing bit
uint32_t spy_ee_word(uint32_t payload);

// Writes spy_link<l>.txt for every link: the SP and EE words that the link sends, in order, in the form the
// spy capture stores them, each with the BX it belongs to. SPs with a zero hitmap are left out.
bool write_spy_streams(const std::string& out_dir, const std::array<std::vector<LinkWord>, LINKS>& words,
                       std::string& error);

}  // namespace readout
