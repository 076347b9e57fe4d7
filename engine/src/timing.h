// Connectivity and the incremental timing graph of each scene
#pragma once

#include "snapshot.h"

#include <array>
#include <cstdint>
#include <functional>
#include <limits>
#include <string>
#include <unordered_map>
#include <vector>

namespace recoup {

struct Instance {
    std::string name;
    std::string master;
    std::string status;
    std::string kind;
    bool dontTouch = false;
    bool removed = false;
    std::vector<int> pins;
};

struct Pin {
    std::string name;
    int instance = -1;  // -1 for a top port
    std::string libPin;
    bool output = false;
    int net = -1;
};

struct Net {
    std::string name;
    int driver = -1;
    std::vector<int> loads;
    bool dontTouch = false;
    bool clock = false;
    double wire[2] = {0.0, 0.0};  // slow, fast
    int fanout = 0;
    int startFanout = 0;
    bool rerouted = false;  // its pins change, so replay routes it again
    bool bareEarly = false;  // merged by a removal: early delays take no wire
};

class Design {
public:
    explicit Design(const Snapshot& snapshot);

    std::vector<Instance> instances;
    std::vector<Pin> pins;
    std::vector<Net> nets;

    int findInstance(const std::string& name) const;
    int findPin(const std::string& name) const;
    int findNet(const std::string& name) const;
    int pinOf(int instance, const std::string& libPin) const;

    // Growth, for a buffer put back into the netlist
    int addInstance(const Instance& instance);
    int addPin(const Pin& pin);
    int addNet(const Net& net);

    // Structural edits record how to undo themselves
    std::vector<std::function<void()>> journal;
    void rollback(size_t mark);

private:
    std::unordered_map<std::string, int> instanceIndex_;
    std::unordered_map<std::string, int> pinIndex_;
    std::unordered_map<std::string, int> netIndex_;
};

struct Arc {
    int from = 0;
    int to = 0;
    bool cell = true;
    uint8_t sense = 0;  // 0 positive, 1 negative, 2 non-unate
    bool active = true;
    double delay[2] = {0.0, 0.0};  // late, for max arrivals
    double early[2] = {0.0, 0.0};  // for min arrivals
    double reference[2] = {0.0, 0.0};  // the timer's delay, or the delay it was added with
    double earlyReference[2] = {0.0, 0.0};
    double offset[4] = {0.0, 0.0, 0.0, 0.0};  // max rise, max fall, min rise, min fall
    double resistance = std::numeric_limits<double>::quiet_NaN();  // net arcs, kohm
};

// Late and early delay of an arc, rise then fall
struct ArcDelays {
    std::array<double, 2> late = {0.0, 0.0};
    std::array<double, 2> early = {0.0, 0.0};
};

struct Endpoint {
    int pin = 0;
    std::string check;
    std::string clock;
    bool setupLike = true;
    double slack = 0.0;      // the timer's, in this snapshot
    double startSlack = 0.0;  // at the start of the run
    double limit = 0.0;
    std::array<double, 2> shift = {0.0, 0.0};  // required time change from constraint tables
    int latch = -1;                 // borrowing latch whose D this is
    double current = 0.0;           // slack after the moves accepted so far
};

struct Latch {
    int d = -1;
    int q = -1;
    int instance = -1;
    double borrow = 0.0;
    double maxBorrow = 0.0;
};

struct NetLoad {
    double totalCap = 0.0;
    double maxCap = -1.0;
    double maxSlew = -1.0;
    double maxFanout = -1.0;
    bool known = false;
};

class Scene {
public:
    Scene(const Design& design, const SceneRecord& record);

    std::string name;
    std::string mode;
    std::string corner;
    Role role = Role::Slow;
    int wireIndex() const { return role == Role::Fast ? 1 : 0; }

    std::vector<Arc> arcs;
    std::vector<std::vector<int>> fanin;
    std::vector<std::vector<int>> fanout;
    std::vector<int> level;

    // per pin, [transition]
    std::vector<std::array<double, 2>> slew;
    std::vector<std::array<double, 2>> referenceSlew;  // the timer's
    std::vector<std::array<double, 2>> degrade;        // load slew over its driver's
    // Wire term of a load whose wire the engine changed: its slew is the root sum of squares
    // of the driver's slew and this term. NaN keeps the load on its degradation.
    std::vector<std::array<double, 2>> wireSlew;
    std::vector<std::array<double, 2>> slewFactor;  // wire term over wire delay, NaN unknown
    std::array<double, 2> typicalSlewFactor = {0.0, 0.0};
    std::vector<double> startSlew;  // per pin, the worse transition at the start
    std::vector<double> startCap;   // per net
    std::vector<uint8_t> startViolation;  // per pin, the kinds the start broke there
    static uint8_t violationBit(const std::string& kind);
    std::vector<double> referenceCap;                  // per net, the timer's
    std::vector<std::array<double, 4>> model;  // max rise, max fall, min rise, min fall
    std::vector<std::array<double, 4>> base;
    std::vector<std::array<double, 8>> timer;  // arrival max, required max, arrival min, required min
    std::vector<bool> timed;
    std::vector<bool> onClockNet;  // pins of clock nets, whose slack is no data slack

    std::vector<NetLoad> loads;
    std::vector<Endpoint> endpoints;
    std::vector<std::vector<int>> endpointsAt;
    std::vector<Latch> latches;
    std::vector<ViolationRecord> violations;

    // Edits with undo
    size_t mark() const { return journal_.size(); }
    void rollback(size_t mark);
    void commit() { journal_.clear(); }
    void setDelay(int arc, const ArcDelays& delays);
    void setActive(int arc, bool active);
    int addArc(int from, int to, const ArcDelays& delays, bool cell = false,
               double resistance = std::numeric_limits<double>::quiet_NaN());
    ArcDelays delays(int arc) const;
    void addPin();
    void addNet(const NetLoad& load);
    void setSlew(int pin, double rise, double fall);
    void setDegrade(int pin, double rise, double fall);
    void setWireSlew(int pin, double rise, double fall);
    std::array<double, 2> loadSlew(int driver, int load) const;
    double slewFactorOf(int pin, int transition) const;
    void setCap(int net, double cap);
    void setShift(int endpoint, double rise, double fall);

    // Re-propagates arrivals from the heads of changed arcs and collects the endpoints reached.
    void propagate(std::vector<int>& reachedEndpoints);
    void relevel();
    void raiseLevel(int pin, int minimum);

    double endpointSlack(const Endpoint& endpoint) const;
    double borrowNow(const Endpoint& endpoint) const;
    double arrivalChange(int pin, bool late) const;

private:
    enum class EntryKind : uint8_t { Model, Delay, Active, Added, Slew, Cap, Shift, Degrade, Wire };
    struct Entry {
        EntryKind kind;
        int index;
        double values[4];
    };
    std::vector<Entry> journal_;
    std::vector<int> dirty_;
    std::vector<bool> queued_;
    std::vector<std::vector<int>> buckets_;
    bool recording_ = false;

    void touch(int pin);
    bool recompute(int pin);
    void alignToTimer();
    void fitSlewFactors();
};

}  // namespace recoup
