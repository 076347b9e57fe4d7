#include "snapshot.h"

#include "common.h"

#include <algorithm>
#include <cmath>
#include <dirent.h>
#include <fstream>
#include <iostream>

namespace recoup {

double Row::number(size_t i) const {
    double value = 0.0;
    if (!parseNumber(fields_[i], value)) {
        error("expected a number, found '" + std::string(fields_[i]) + "'");
    }
    return value;
}

double Row::numberOrMissing(size_t i) const {
    if (fields_[i] == "-") {
        return std::nan("");
    }
    return number(i);
}

bool Row::flag(size_t i) const {
    if (fields_[i] == "0") {
        return false;
    }
    if (fields_[i] == "1") {
        return true;
    }
    error("expected 0 or 1, found '" + std::string(fields_[i]) + "'");
}

void Row::error(const std::string& message) const {
    fail(path_ + ", line " + std::to_string(line_) + ": " + message);
}

void readTable(const std::string& path, const std::vector<std::string>& columns,
               const std::function<void(const Row&)>& handle) {
    readTable(path, std::vector<std::vector<std::string>>{columns},
              [&](const Row& row, size_t) { handle(row); });
}

void readTable(const std::string& path, const std::vector<std::vector<std::string>>& layouts,
               const std::function<void(const Row&, size_t layout)>& handle) {
    if (!fileExists(path)) {
        fail("missing file " + path);
    }
    std::string text = readWholeFile(path);
    std::string name = path.substr(path.find_last_of('/') + 1);
    std::string expectedHeader = "# recoup snapshot 1 " + name;
    std::vector<std::string> expectedColumns;
    for (const std::vector<std::string>& columns : layouts) {
        std::string joined;
        for (size_t i = 0; i < columns.size(); i++) {
            joined += (i ? "\t" : "") + columns[i];
        }
        expectedColumns.push_back(joined);
    }
    size_t layout = 0;

    size_t position = 0;
    int line = 0;
    while (position < text.size()) {
        size_t end = text.find('\n', position);
        if (end == std::string::npos) {
            end = text.size();
        }
        std::string_view content(text.data() + position, end - position);
        if (!content.empty() && content.back() == '\r') {
            content.remove_suffix(1);
        }
        position = end + 1;
        line++;
        if (line == 1) {
            if (content != expectedHeader) {
                fail(path + ", line 1: header must be '" + expectedHeader + "'");
            }
            continue;
        }
        if (line == 2) {
            auto match = std::find(expectedColumns.begin(), expectedColumns.end(), content);
            if (match == expectedColumns.end()) {
                std::string shown;
                for (size_t i = 0; i < expectedColumns.size(); i++) {
                    shown += (i ? "' or '" : "") + expectedColumns[i];
                }
                std::replace(shown.begin(), shown.end(), '\t', ' ');
                fail(path + ", line 2: columns must be '" + shown + "'");
            }
            layout = static_cast<size_t>(match - expectedColumns.begin());
            continue;
        }
        if (content.empty() && position >= text.size()) {
            break;
        }
        std::vector<std::string_view> fields = splitTabs(content);
        size_t width = layouts[layout].size();
        if (fields.size() != width) {
            fail(path + ", line " + std::to_string(line) + ": " + std::to_string(fields.size()) +
                 " fields, expected " + std::to_string(width));
        }
        for (const std::string_view& field : fields) {
            if (field.empty()) {
                fail(path + ", line " + std::to_string(line) + ": empty field");
            }
        }
        handle(Row(path, line, std::move(fields)), layout);
    }
    if (line < 2) {
        fail(path + ": header or column line missing");
    }
}

Role parseRole(const Row& row, size_t field) {
    if (row[field] == "slow") {
        return Role::Slow;
    }
    if (row[field] == "fast") {
        return Role::Fast;
    }
    if (row[field] == "typical") {
        return Role::Typical;
    }
    row.error("role must be slow, typical or fast, not '" + row.text(field) + "'");
}

namespace {

int parseSense(const Row& row, size_t field) {
    if (row[field] == "positive") {
        return 0;
    }
    if (row[field] == "negative") {
        return 1;
    }
    if (row[field] == "non_unate") {
        return 2;
    }
    row.error("sense must be positive, negative or non_unate, not '" + row.text(field) + "'");
}

const std::vector<std::string> kChecks = {
    "setup",  "hold",      "recovery",  "removal",      "clock_gating_setup",
    "clock_gating_hold", "max_delay", "min_delay", "output_setup", "output_hold"};

const std::vector<std::string> kViolations = {"slew", "cap", "fanout"};

const std::vector<std::string> kClasses = {
    "comb", "buffer", "inverter", "flop", "latch", "clock_gate",
    "clock", "port_buffer", "macro", "physical"};

// One record a row, appended in file order
template <typename Record, typename Parse>
void readRecords(const std::string& path, const std::vector<std::string>& columns,
                 std::vector<Record>& records, Parse parse) {
    readTable(path, columns, [&](const Row& row) { records.push_back(parse(row)); });
}

std::string oneOf(const Row& row, size_t field, const std::vector<std::string>& allowed,
                  const std::string& what) {
    if (std::find(allowed.begin(), allowed.end(), row[field]) == allowed.end()) {
        row.error("unknown " + what + " '" + row.text(field) + "'");
    }
    return row.text(field);
}

void readScene(SceneRecord& scene) {
    const std::string base = scene.folder + "/";
    int rows = 0;
    readTable(base + "scene.tsv", {"mode", "corner", "role"}, [&](const Row& row) {
        scene.mode = row.text(0);
        scene.corner = row.text(1);
        scene.role = parseRole(row, 2);
        if (scene.role == Role::Typical) {
            row.error("a scene is timed at a slow or fast corner");
        }
        rows++;
    });
    if (rows != 1) {
        fail(base + "scene.tsv: expected one row, found " + std::to_string(rows));
    }
    scene.name = scene.mode + "_" + scene.corner;

    // Files without the early columns time early paths on the late delays, and files without
    // the resistance column leave it unknown.
    const std::vector<std::string> lateColumns = {"from", "to", "kind", "sense", "delay_rise",
                                                  "delay_fall"};
    std::vector<std::string> bothColumns = lateColumns;
    bothColumns.insert(bothColumns.end(), {"early_rise", "early_fall"});
    std::vector<std::string> wireColumns = bothColumns;
    wireColumns.push_back("resistance");
    readTable(base + "arcs.tsv",
              std::vector<std::vector<std::string>>{bothColumns, lateColumns, wireColumns},
              [&](const Row& row, size_t layout) {
                  ArcRecord arc;
                  arc.from = row.text(0);
                  arc.to = row.text(1);
                  if (row[2] == "cell") {
                      arc.cell = true;
                  } else if (row[2] == "net") {
                      arc.cell = false;
                  } else {
                      row.error("kind must be cell or net, not '" + row.text(2) + "'");
                  }
                  arc.sense = parseSense(row, 3);
                  // A transition the arc does not have is NaN, which the max and min of propagation skip
                  arc.delay[0] = row.numberOrMissing(4);
                  arc.delay[1] = row.numberOrMissing(5);
                  arc.early[0] = layout != 1 ? row.numberOrMissing(6) : arc.delay[0];
                  arc.early[1] = layout != 1 ? row.numberOrMissing(7) : arc.delay[1];
                  if (layout == 2) {
                      arc.resistance = row.numberOrMissing(8);
                      if (arc.resistance < 0.0 || (arc.cell && !std::isnan(arc.resistance))) {
                          row.error("resistance must be '-' on a cell arc and not negative");
                      }
                  }
                  scene.arcs.push_back(std::move(arc));
              });

    readTable(base + "timing.tsv",
              {"pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
               "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
               "required_min_rise", "required_min_fall"},
              [&](const Row& row) {
                  TimingRecord record;
                  for (int t = 0; t < 2; t++) {
                      record.slew[t] = row.numberOrMissing(1 + t);
                      record.arrivalMax[t] = row.numberOrMissing(3 + t);
                      record.requiredMax[t] = row.numberOrMissing(5 + t);
                      record.arrivalMin[t] = row.numberOrMissing(7 + t);
                      record.requiredMin[t] = row.numberOrMissing(9 + t);
                  }
                  if (!scene.timing.emplace(row.text(0), record).second) {
                      row.error("pin " + row.text(0) + " given twice");
                  }
              });

    readTable(base + "loads.tsv", {"net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"},
              [&](const Row& row) {
                  LoadRecord record;
                  record.totalCap = row.number(1);
                  double value = row.numberOrMissing(2);
                  record.maxCap = std::isnan(value) ? -1.0 : value;
                  value = row.numberOrMissing(3);
                  record.maxSlew = std::isnan(value) ? -1.0 : value;
                  value = row.numberOrMissing(4);
                  record.maxFanout = std::isnan(value) ? -1.0 : value;
                  if (!scene.loads.emplace(row.text(0), record).second) {
                      row.error("net " + row.text(0) + " given twice");
                  }
              });

    readRecords(base + "endpoints.tsv", {"pin", "check", "clock", "slack", "required", "arrival"},
                scene.endpoints, [](const Row& row) {
                    return EndpointRecord{row.text(0), oneOf(row, 1, kChecks, "check"), row.text(2),
                                          row.number(3), row.number(4), row.number(5)};
                });
    readRecords(base + "latches.tsv", {"instance", "d", "q", "borrow", "max_borrow"},
                scene.latches, [](const Row& row) {
                    return LatchRecord{row.text(0), row.text(1), row.text(2), row.number(3),
                                       row.number(4)};
                });
    readRecords(base + "violations.tsv", {"pin", "kind", "value", "limit"}, scene.violations,
                [](const Row& row) {
                    return ViolationRecord{row.text(0), oneOf(row, 1, kViolations, "violation kind"),
                                           row.number(2), row.number(3)};
                });
}

}  // namespace

Snapshot readSnapshot(const std::string& folder, bool withTiming) {
    Snapshot snapshot;
    snapshot.folder = folder;
    if (!fileExists(folder)) {
        fail("missing snapshot folder " + folder);
    }

    readRecords(folder + "/cells.tsv", {"instance", "master", "status", "dont_touch", "class"},
                snapshot.cells, [](const Row& row) {
                    std::string status = row.text(2);
                    size_t comma = status.find(',');
                    std::string base = status.substr(0, comma);
                    bool known = base == "PLACED" || base == "FIRM" || base == "LOCKED" ||
                                 base == "FIXED";
                    if (!known || (comma != std::string::npos && status.substr(comma + 1) != "KEEP")) {
                        row.error("unknown placement status '" + status + "'");
                    }
                    return CellRecord{row.text(0), row.text(1), status, row.flag(3),
                                      oneOf(row, 4, kClasses, "class")};
                });
    readRecords(folder + "/pins.tsv", {"pin", "instance", "lib_pin", "direction", "net"},
                snapshot.pins, [](const Row& row) {
                    bool output = oneOf(row, 3, {"in", "out"}, "direction") == "out";
                    return PinRecord{row.text(0), row.text(1), row.text(2), output, row.text(4)};
                });
    readRecords(folder + "/nets.tsv",
                {"net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"},
                snapshot.nets, [](const Row& row) {
                    double fanout = row.number(6);
                    if (fanout < 0 || fanout != std::floor(fanout)) {
                        row.error("fanout must be a whole number");
                    }
                    return NetRecord{row.text(0),   row.text(1),   row.flag(2),
                                     row.flag(3),   row.number(4), row.number(5),
                                     static_cast<int>(fanout)};
                });

    if (!withTiming) {
        return snapshot;
    }

    // scene folders, in name order so every run lists them alike
    std::vector<std::string> names;
    if (DIR* directory = opendir(folder.c_str())) {
        while (dirent* entry = readdir(directory)) {
            std::string name = entry->d_name;
            if (name.rfind("scene_", 0) == 0) {
                names.push_back(name);
            }
        }
        closedir(directory);
    }
    std::sort(names.begin(), names.end());
    if (names.empty()) {
        fail(folder + ": no scene_MODE_CORNER folder");
    }
    for (const std::string& name : names) {
        SceneRecord scene;
        scene.folder = folder + "/" + name;
        readScene(scene);
        if (name != "scene_" + scene.name) {
            fail(scene.folder + "/scene.tsv: mode and corner do not match the folder name");
        }
        snapshot.scenes.push_back(std::move(scene));
    }
    return snapshot;
}

std::vector<LibraryFile> readLibraryFiles(const std::string& runFolder) {
    std::vector<LibraryFile> files;
    readTable(runFolder + "/libs.tsv", {"corner", "role", "file"}, [&](const Row& row) {
        LibraryFile file;
        file.corner = row.text(0);
        file.role = parseRole(row, 1);
        file.file = row.text(2);
        if (file.file[0] != '/') {
            file.file = runFolder + "/" + file.file;
        }
        files.push_back(std::move(file));
    });
    return files;
}

std::map<std::string, MasterRecord> readMasters(const std::string& runFolder) {
    std::map<std::string, MasterRecord> masters;
    readTable(runFolder + "/masters.tsv", {"master", "library", "width", "height", "footprint"},
              [&](const Row& row) {
                  MasterRecord master;
                  master.library = row.text(1);
                  master.width = row.number(2);
                  master.height = row.number(3);
                  master.footprint = row.text(4);
                  if (!masters.emplace(row.text(0), master).second) {
                      row.error("master " + row.text(0) + " given twice");
                  }
              });
    return masters;
}

Settings readSettings(const std::string& runFolder) {
    Settings settings;
    settings.values = {{"setup_guard_ps", 10},    {"hold_guard_ps", 10},
                       {"model_tolerance_ps", 3}, {"start_tolerance_ps", 1},
                       {"spef_tolerance_pct", 25}, {"spef_mismatch_pct", 1},
                       {"probe_nets", 200},       {"probe_percentile", 99},
                       {"max_passes", 3},         {"max_reroutes", 2},
                       {"scene_jobs", 4},         {"threads", 4},
                       {"remove_buffers", 1},     {"resize", 1},
                       {"vt_swap", 1},            {"electrical_guard_pct", 25}};
    std::string path = runFolder + "/settings";
    if (!fileExists(path)) {
        return settings;
    }
    std::ifstream input(path);
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos) {
            line.erase(hash);
        }
        std::vector<std::string> words = splitWords(line);
        if (words.empty()) {
            continue;
        }
        std::string where = path + ", line " + std::to_string(number) + ": ";
        if (words.size() != 2) {
            fail(where + "expected a name and a value");
        }
        auto found = settings.values.find(words[0]);
        if (found == settings.values.end()) {
            fail(where + "unknown setting " + words[0]);
        }
        double value = 0.0;
        if (!parseNumber(words[1], value)) {
            fail(where + words[0] + " needs a number");
        }
        found->second = value;
    }
    return settings;
}

GuardNoise readGuardNoise(const std::string& runFolder) {
    GuardNoise noise;
    std::string path = runFolder + "/probe/guards.tsv";
    if (!fileExists(path)) {
        return noise;
    }
    bool setup = false;
    bool hold = false;
    readTable(path, {"check", "noise_ps", "endpoints"}, [&](const Row& row) {
        double value = row.number(1);
        row.number(2);
        if (value < 0) {
            row.error("noise must not be negative");
        }
        if (row[0] == "setup") {
            noise.setup = value;
            setup = true;
        } else if (row[0] == "hold") {
            noise.hold = value;
            hold = true;
        } else {
            row.error("check must be setup or hold");
        }
    });
    if (!setup || !hold) {
        fail(path + ": needs a setup row and a hold row");
    }
    noise.present = true;
    return noise;
}

// The inputs file is Tcl, but dont_use takes only words, so a plain scan is enough.
std::vector<std::string> readDontUse(const std::string& runFolder) {
    std::vector<std::string> patterns;
    std::string path = runFolder + "/inputs.tcl";
    if (!fileExists(path)) {
        return patterns;
    }
    std::string text = readWholeFile(path);
    std::string joined;
    for (size_t i = 0; i < text.size(); i++) {
        if (text[i] == '\\' && i + 1 < text.size() && text[i + 1] == '\n') {
            joined.push_back(' ');
            i++;
        } else {
            joined.push_back(text[i]);
        }
    }
    size_t position = 0;
    while (position < joined.size()) {
        size_t end = joined.find('\n', position);
        if (end == std::string::npos) {
            end = joined.size();
        }
        std::string line = joined.substr(position, end - position);
        position = end + 1;
        for (char& c : line) {
            if (c == ';') {
                c = '\n';
            }
        }
        std::vector<std::string> words = splitWords(line);
        if (words.empty() || words[0] != "dont_use") {
            continue;
        }
        for (size_t i = 1; i < words.size(); i++) {
            std::string word = words[i];
            word.erase(std::remove_if(word.begin(), word.end(),
                                      [](char c) { return c == '{' || c == '}' || c == '"'; }),
                       word.end());
            if (!word.empty()) {
                patterns.push_back(word);
            }
        }
    }
    return patterns;
}

std::string kindName(MoveKind kind) {
    switch (kind) {
    case MoveKind::Swap:
        return "swap";
    case MoveKind::Size:
        return "size";
    case MoveKind::Remove:
        return "remove";
    }
    return "-";
}

ChangeList readChangeList(const std::string& path) {
    if (!fileExists(path)) {
        fail("missing change list " + path);
    }
    std::ifstream input(path);
    ChangeList list;
    std::string line;
    int number = 0;
    std::map<std::string, int> seen;
    while (std::getline(input, line)) {
        number++;
        if (!line.empty() && line.back() == '\r') {
            line.pop_back();
        }
        std::string where = path + ", line " + std::to_string(number) + ": ";
        std::vector<std::string> words = splitWords(line);
        if (number == 1) {
            if (trim(line) != "# recoup change list 1") {
                fail(where + "first line must be '# recoup change list 1'");
            }
            continue;
        }
        if (number == 2) {
            if (words.size() != 4 || words[0] != "#" || words[1] != "start") {
                fail(where + "second line must be '# start DESIGN SHA256'");
            }
            list.design = words[2];
            list.checksum = words[3];
            continue;
        }
        if (words.empty()) {
            continue;
        }
        Change change;
        if (words[0] == "swap" || words[0] == "size") {
            if (words.size() != 4) {
                fail(where + words[0] + " takes an instance, the old and the new master");
            }
            change.kind = words[0] == "swap" ? MoveKind::Swap : MoveKind::Size;
            change.newMaster = words[3];
        } else if (words[0] == "remove") {
            if (words.size() != 3) {
                fail(where + "remove takes an instance and its master");
            }
            change.kind = MoveKind::Remove;
        } else {
            fail(where + "unknown change '" + words[0] + "'");
        }
        change.instance = words[1];
        change.oldMaster = words[2];
        if (!seen.emplace(change.instance, number).second) {
            fail(where + "instance " + change.instance + " changed twice");
        }
        list.changes.push_back(std::move(change));
    }
    if (number < 2) {
        fail(path + ": format or start line missing");
    }
    return list;
}

void writeChangeList(const std::string& path, const ChangeList& list) {
    OutputFile file(path);
    file.out() << "# recoup change list 1\n";
    file.out() << "# start " << list.design << ' ' << list.checksum << '\n';
    for (const Change& change : list.changes) {
        file.out() << kindName(change.kind) << ' ' << change.instance << ' ' << change.oldMaster;
        if (change.kind != MoveKind::Remove) {
            file.out() << ' ' << change.newMaster;
        }
        file.out() << '\n';
    }
    file.close();
}

// start.txt holds "design<TAB>sha256"; the table header form is accepted as well.
void readStart(const std::string& runFolder, std::string& design, std::string& checksum) {
    std::string path = runFolder + "/start.txt";
    if (!fileExists(path)) {
        // Without start.txt the design name comes from the inputs file and the checksum
        // is left as "-", which replay refuses, so such a list can never edit a database.
        std::string inputs = runFolder + "/inputs.tcl";
        if (fileExists(inputs)) {
            std::string text = readWholeFile(inputs);
            size_t position = 0;
            while (position < text.size()) {
                size_t end = text.find('\n', position);
                if (end == std::string::npos) {
                    end = text.size();
                }
                std::vector<std::string> words =
                    splitWords(std::string_view(text).substr(position, end - position));
                position = end + 1;
                if (words.size() == 2 && words[0] == "design") {
                    design = words[1];
                    checksum = "-";
                    return;
                }
            }
        }
        fail("missing " + path + " (start database checksum)");
    }
    std::string text = readWholeFile(path);
    std::vector<std::string> lines;
    size_t position = 0;
    while (position < text.size()) {
        size_t end = text.find('\n', position);
        if (end == std::string::npos) {
            end = text.size();
        }
        std::string line = trim(std::string_view(text).substr(position, end - position));
        position = end + 1;
        if (!line.empty()) {
            lines.push_back(line);
        }
    }
    if (!lines.empty() && lines[0] == "# recoup snapshot 1 start.txt") {
        if (lines.size() < 2 || lines[1] != "design\tsha256") {
            fail(path + ", line 2: columns must be 'design sha256'");
        }
        lines.erase(lines.begin(), lines.begin() + 2);
    }
    if (lines.size() != 1) {
        fail(path + ": expected one line 'design<TAB>sha256'");
    }
    std::vector<std::string> words = splitWords(lines[0]);
    if (words.size() != 2) {
        fail(path + ": expected one line 'design<TAB>sha256'");
    }
    const std::string& sum = words[1];
    bool hex = sum.size() == 64 && std::all_of(sum.begin(), sum.end(), [](char c) {
                   return std::isxdigit(static_cast<unsigned char>(c));
               });
    if (!hex) {
        fail(path + ": '" + sum + "' is not a SHA-256");
    }
    design = words[0];
    checksum = sum;
}

}  // namespace recoup
