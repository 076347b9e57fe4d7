// Liberty reader and NLDM lookup, in ps, fF and nW
#pragma once

#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace recoup {

enum class TableVariable { InputSlew, Load, ConstrainedSlew, RelatedSlew, Other };

struct Table {
    bool present = false;
    std::vector<double> index1;
    std::vector<double> index2;
    std::vector<double> values;  // index1 major
    TableVariable variable1 = TableVariable::InputSlew;
    TableVariable variable2 = TableVariable::Load;

    // slew is the input (or constrained pin) slew, second the load (or related pin slew)
    double lookup(double slew, double second) const;
};

enum class TimingKind { Delay, Setup, Hold, Recovery, Removal, Other };

struct TimingGroup {
    std::string relatedPin;
    std::string sense;  // positive_unate, negative_unate, non_unate
    std::string type;   // timing_type as written, combinational when absent
    TimingKind kind = TimingKind::Delay;
    bool risingEdge = false;
    bool fallingEdge = false;
    Table cellRise;
    Table cellFall;
    Table riseTransition;
    Table fallTransition;
    Table riseConstraint;
    Table fallConstraint;
};

struct LibPin {
    std::string name;
    bool input = false;
    bool output = false;
    bool clock = false;
    double capacitance = 0.0;
    double riseCapacitance = -1.0;
    double fallCapacitance = -1.0;
    double maxCapacitance = -1.0;
    double maxTransition = -1.0;
    double maxFanout = -1.0;
    std::string function;
    std::vector<TimingGroup> timing;

    double loadCapacitance() const;
};

struct LibCell {
    std::string name;
    std::string library;
    double area = 0.0;
    double leakage = 0.0;  // nW
    std::string footprint;
    std::vector<LibPin> pins;
    std::string signature;  // equal for cells of the same function and pin names
    bool sequential = false;
    bool latch = false;
    bool clockGate = false;
    bool buffer = false;
    bool inverter = false;

    const LibPin* pin(const std::string& pinName) const;
};

struct Library {
    std::string name;
    std::string file;
    double defaultMaxTransition = -1.0;
    double defaultMaxCapacitance = -1.0;
    double defaultMaxFanout = -1.0;
    std::vector<std::unique_ptr<LibCell>> cells;
};

std::unique_ptr<Library> readLiberty(const std::string& path);

// Cells of one corner by name; the first library read wins for a name given twice.
class CornerLibraries {
public:
    void add(const Library* library);
    const LibCell* cell(const std::string& name) const;
    const std::vector<const Library*>& libraries() const { return libraries_; }

private:
    std::vector<const Library*> libraries_;
    std::unordered_map<std::string, const LibCell*> cells_;
};

}  // namespace recoup
