// Snapshot and run-folder files
#pragma once

#include <functional>
#include <limits>
#include <map>
#include <string>
#include <string_view>
#include <unordered_map>
#include <vector>

namespace recoup {

// One row of a table file, with its file and line for error messages
class Row {
public:
    Row(const std::string& path, int line, std::vector<std::string_view> fields)
        : path_(path), line_(line), fields_(std::move(fields)) {}

    const std::string_view& operator[](size_t i) const { return fields_[i]; }
    std::string text(size_t i) const { return std::string(fields_[i]); }
    double number(size_t i) const;
    double numberOrMissing(size_t i) const;  // "-" gives NaN
    bool flag(size_t i) const;
    [[noreturn]] void error(const std::string& message) const;
    int line() const { return line_; }

private:
    const std::string& path_;
    int line_;
    std::vector<std::string_view> fields_;
};

// Reads a file with the "# recoup snapshot 1 NAME" header and exact column names.
void readTable(const std::string& path, const std::vector<std::string>& columns,
               const std::function<void(const Row&)>& handle);

// The same for a file with one of several column layouts, telling handle which one it has
void readTable(const std::string& path, const std::vector<std::vector<std::string>>& layouts,
               const std::function<void(const Row&, size_t layout)>& handle);

enum class Role { Slow, Typical, Fast };

struct CellRecord {
    std::string name;
    std::string master;
    std::string status;
    bool dontTouch = false;
    std::string kind;
};

struct PinRecord {
    std::string name;
    std::string instance;
    std::string libPin;
    bool output = false;
    std::string net;
};

struct NetRecord {
    std::string name;
    std::string driver;
    bool dontTouch = false;
    bool clock = false;
    double wireSlow = 0.0;
    double wireFast = 0.0;
    int fanout = 0;
};

struct ArcRecord {
    std::string from;
    std::string to;
    bool cell = true;
    int sense = 0;  // 0 positive, 1 negative, 2 non-unate
    double delay[2] = {0.0, 0.0};  // late
    double early[2] = {0.0, 0.0};
    double resistance = std::numeric_limits<double>::quiet_NaN();  // kohm, driver to load
};

struct TimingRecord {
    double slew[2];
    double arrivalMax[2];
    double requiredMax[2];
    double arrivalMin[2];
    double requiredMin[2];
};

struct LoadRecord {
    double totalCap = 0.0;
    double maxCap = -1.0;
    double maxSlew = -1.0;
    double maxFanout = -1.0;
};

struct EndpointRecord {
    std::string pin;
    std::string check;
    std::string clock;
    double slack = 0.0;
    double required = 0.0;
    double arrival = 0.0;
};

struct LatchRecord {
    std::string instance;
    std::string d;
    std::string q;
    double borrow = 0.0;
    double maxBorrow = 0.0;
};

struct ViolationRecord {
    std::string pin;
    std::string kind;
    double value = 0.0;
    double limit = 0.0;
};

struct SceneRecord {
    std::string folder;
    std::string name;  // MODE_CORNER
    std::string mode;
    std::string corner;
    Role role = Role::Slow;
    std::vector<ArcRecord> arcs;
    std::unordered_map<std::string, TimingRecord> timing;
    std::unordered_map<std::string, LoadRecord> loads;
    std::vector<EndpointRecord> endpoints;
    std::vector<LatchRecord> latches;
    std::vector<ViolationRecord> violations;
};

struct Snapshot {
    std::string folder;
    std::vector<CellRecord> cells;
    std::vector<PinRecord> pins;
    std::vector<NetRecord> nets;
    std::vector<SceneRecord> scenes;
};

// Reads cells, pins and nets always, and the scenes' timing when withTiming is set.
Snapshot readSnapshot(const std::string& folder, bool withTiming);

// Run folder files

struct LibraryFile {
    std::string corner;
    Role role = Role::Slow;
    std::string file;
};

struct MasterRecord {
    std::string library;
    double width = 0.0;
    double height = 0.0;
    std::string footprint;
};

struct Settings {
    std::map<std::string, double> values;
    double operator[](const std::string& name) const { return values.at(name); }
};

struct GuardNoise {
    bool present = false;
    double setup = 0.0;
    double hold = 0.0;
};

enum class MoveKind { Swap, Size, Remove };

struct Change {
    MoveKind kind = MoveKind::Swap;
    std::string instance;
    std::string oldMaster;
    std::string newMaster;  // empty for a removal
};

struct ChangeList {
    std::string design;
    std::string checksum;
    std::vector<Change> changes;
};

std::vector<LibraryFile> readLibraryFiles(const std::string& runFolder);
std::map<std::string, MasterRecord> readMasters(const std::string& runFolder);
Settings readSettings(const std::string& runFolder);
GuardNoise readGuardNoise(const std::string& runFolder);
std::vector<std::string> readDontUse(const std::string& runFolder);
ChangeList readChangeList(const std::string& path);
void writeChangeList(const std::string& path, const ChangeList& list);
void readStart(const std::string& runFolder, std::string& design, std::string& checksum);

std::string kindName(MoveKind kind);
Role parseRole(const Row& row, size_t field);

}  // namespace recoup
