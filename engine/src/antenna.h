// Antenna violations of a snapshot against the start's
#pragma once

#include "snapshot.h"
#include "timing.h"

#include <map>
#include <string>
#include <vector>

namespace recoup {

struct AntennaTable {
    bool rules = true;  // false when the technology has no antenna rules
    std::map<std::string, std::pair<int, std::string>> nets;  // violations and a gate pin
};

AntennaTable readAntenna(const std::string& snapshotFolder);

// Nets that break more antenna rules than at the start, as violation rows of kind "antenna"
// whose pin is a pin of the net, with the start's count as the limit.
std::vector<ViolationRecord> antennaFailures(const Design& design, const std::string& startFolder,
                                             const std::string& snapshotFolder);

}  // namespace recoup
