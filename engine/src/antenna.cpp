#include "antenna.h"

#include "common.h"

namespace recoup {

AntennaTable readAntenna(const std::string& snapshotFolder) {
    const std::string path = snapshotFolder + "/antenna.tsv";
    AntennaTable table;
    int noneRows = 0;
    readTable(path, {{"net", "pin", "violations"}, {"rules"}}, [&](const Row& row, size_t layout) {
        if (layout == 1) {
            if (row[0] != "none") {
                row.error("expected 'none' in a table without antenna rules");
            }
            table.rules = false;
            noneRows++;
            return;
        }
        double count = row.number(2);
        if (count < 1 || count != static_cast<int>(count)) {
            row.error("violations must be a whole number of at least 1");
        }
        if (!table.nets.emplace(row.text(0), std::make_pair(static_cast<int>(count), row.text(1)))
                 .second) {
            row.error("net " + row.text(0) + " listed twice");
        }
    });
    if (!table.rules && noneRows != 1) {
        fail(path + ": a table without antenna rules has exactly one row 'none'");
    }
    return table;
}

std::vector<ViolationRecord> antennaFailures(const Design& design, const std::string& startFolder,
                                             const std::string& snapshotFolder) {
    AntennaTable start = readAntenna(startFolder);
    AntennaTable current = readAntenna(snapshotFolder);
    if (start.rules != current.rules) {
        fail(snapshotFolder + "/antenna.tsv and " + startFolder +
             "/antenna.tsv disagree on whether the technology has antenna rules");
    }

    std::vector<ViolationRecord> failures;
    for (const auto& [net, entry] : current.nets) {
        auto before = start.nets.find(net);
        int limit = before == start.nets.end() ? 0 : before->second.first;
        if (entry.first <= limit) {
            continue;
        }

        // settling restores around a pin of the net, the reported gate where it still exists
        int pin = design.findPin(entry.second);
        int index = design.findNet(net);
        if ((pin < 0 || design.pins[pin].net != index) && index >= 0) {
            const Net& found = design.nets[index];
            pin = found.driver >= 0 ? found.driver : (found.loads.empty() ? -1 : found.loads[0]);
        }
        if (pin < 0) {
            fail(snapshotFolder + "/antenna.tsv: net " + net + " breaks an antenna rule but is not in " +
                 snapshotFolder + "/nets.tsv");
        }
        failures.push_back({design.pins[pin].name, "antenna", static_cast<double>(entry.first),
                            static_cast<double>(limit)});
    }
    return failures;
}

}  // namespace recoup
