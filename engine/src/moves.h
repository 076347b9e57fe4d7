// Libraries of a run, and moves evaluated by NLDM differences on every scene
#pragma once

#include "liberty.h"
#include "snapshot.h"
#include "timing.h"

#include <array>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

namespace recoup {

class LibrarySet {
public:
    LibrarySet(const std::vector<LibraryFile>& files, const std::set<std::string>& corners);

    const CornerLibraries& corner(const std::string& name) const;
    const CornerLibraries& typical() const { return corner(typicalCorner_); }
    double leakage(const std::string& master) const;  // -1 when the typical corner lacks it
    double readSeconds() const { return seconds_; }

private:
    std::vector<std::unique_ptr<Library>> libraries_;
    std::map<std::string, CornerLibraries> corners_;
    std::string typicalCorner_;
    double seconds_ = 0.0;
};

struct Verdict {
    bool accepted = false;
    std::string reason;    // setup, hold, slew, cap, fanout when refused
    std::string endpoint;  // first endpoint or pin refused
    std::string scene;
    double slackUsed = 0.0;
};

// What a removed buffer looked like at the start, so that it can be put back
struct BufferScene {
    ArcDelays inputWire;
    ArcDelays cellDelay;
    std::array<double, 2> inputSlew = {0.0, 0.0};
    std::array<double, 2> outputSlew = {0.0, 0.0};
    std::array<double, 2> driverSlew = {0.0, 0.0};
    std::map<std::string, ArcDelays> outputWire;  // by load pin
    std::map<std::string, std::array<double, 2>> loadSlew;
    NetLoad outputLoad;
};

struct RemovedBuffer {
    std::string name;
    std::string master;
    std::string inputPin;
    std::string outputPin;
    std::string inputLibPin;
    std::string outputLibPin;
    std::string outputNet;
    std::string driverPin;
    double outputWire[2] = {0.0, 0.0};
    std::vector<std::string> loads;
    std::map<std::string, BufferScene> scenes;
};

// Guards in force, for the endpoint limits
struct Guards {
    double setup = 10.0;
    double hold = 10.0;
};

class Engine {
public:
    Engine(Design& design, std::vector<Scene>& scenes, const LibrarySet& libraries);

    void setLimits(const Guards& guards);

    // Share of a slew or capacitance limit kept free on nets that replay routes again
    void setElectricalGuard(double fraction) { electricalGuard_ = fraction; }
    double electricalGuard() const { return electricalGuard_; }

    // Slew, capacitance or fanout of a net or its pins beyond what the limits allow, or an
    // empty reason
    std::string electricalExcess(const Scene& scene, int net, double slewTolerance,
                                 std::string& where) const;

    // Applies a move on every scene, keeps it if every limit holds, else undoes it.
    Verdict tryMove(int instance, MoveKind kind, const std::string& newMaster);

    // Applies a move without limits, as for undoing earlier moves.
    void forceMaster(int instance, const std::string& newMaster);
    void forceMove(int instance, MoveKind kind, const std::string& newMaster);

    // Times the early side of nets merged by earlier removals without wire, as a removal does
    void bareEarlySide(const std::vector<int>& nets);

    // Puts a removed buffer back between the driver and the given load pins, without limits
    int restoreBuffer(const RemovedBuffer& buffer, const std::vector<int>& loads);

    // Rough slack a move would consume, for ranking only
    double estimateCost(int instance, MoveKind kind, const std::string& newMaster);

    const LibCell* cell(const Scene& scene, const std::string& master) const;
    bool removable(int instance, std::string& reason) const;

    // Endpoint checks on the current state
    bool meetsLimit(const Scene& scene, const Endpoint& endpoint, double slack) const;
    double currentSlack(const Scene& scene, const Endpoint& endpoint) const;

    Design& design;
    std::vector<Scene>& scenes;

private:
    const LibrarySet& libraries_;
    Guards guards_;
    double electricalGuard_ = 0.0;

    struct SceneChange {
        std::vector<int> nets;  // cap changed
        std::vector<int> pins;  // slew changed
        std::vector<int> shifted;
        std::map<int, double> capBefore;
        std::map<int, double> slewBefore;
        std::map<int, const LibCell*> newDriver;  // output pin of a moved cell
        std::map<int, const LibCell*> oldDriver;
        std::map<int, int> fanoutBefore;
        std::set<std::pair<int, int>> work;  // level, driver pin
        std::vector<int> constrained;        // pins of a moved register
    };

    std::vector<std::string> referenceMaster_;  // per instance, as the timer saw it

    bool arcValues(const LibCell* cell, const std::string& from, const std::string& to,
                   const std::array<double, 2>& inputSlew, double load,
                   std::array<double, 2>& delay, std::array<double, 2>& slew) const;
    double libCap(const LibCell* cell, const std::string& pin) const;
    const LibCell* referenceCell(const Scene& scene, int instance) const;
    void changeCap(Scene& scene, SceneChange& change, int net, double newCap);
    void changeSlew(Scene& scene, SceneChange& change, int pin, const std::array<double, 2>& value);
    void schedule(Scene& scene, SceneChange& change, int driver);
    void scheduleNet(Scene& scene, SceneChange& change, int net);
    void settleSlews(Scene& scene, SceneChange& change);
    void refreshDriver(Scene& scene, SceneChange& change, int driver);
    void refreshLoad(Scene& scene, SceneChange& change, int pin, const std::array<double, 2>& value);
    void refreshShifts(Scene& scene, SceneChange& change, int pin);
    double constraintValue(const Scene& scene, const LibCell* cell, int instance,
                           const Endpoint& endpoint, int transition, bool reference) const;
    void applyMaster(Scene& scene, SceneChange& change, int instance, const LibCell* oldCell,
                     const LibCell* newCell);
    void applyRemoval(Scene& scene, SceneChange& change, int instance);
    static double readBackResistance(double wireCap, double totalCap, const ArcDelays& wire);
    static void setWireTerm(Scene& scene, int load, const ArcDelays& wire);
    std::pair<int, int> bufferPins(int instance) const;  // input, output
    void markRerouted(int instance);
    void finish(Scene& scene, SceneChange& change, std::vector<int>& reached);
    void removeConnectivity(int instance);
    void driverPins(const SceneChange& change, int driver, const LibPin*& oldPin,
                    const LibPin*& newPin) const;
    static double newLimit(double timerLimit, double oldLibrary, double newLibrary);
    enum class Limit { Cap, Slew, Fanout };
    double limitOf(const Scene& scene, int net, Limit kind) const;
    double allowance(double limit, double start, bool rerouted) const;
    static bool worse(double valueBefore, double allowedBefore, double valueAfter,
                      double allowedAfter);
    bool checkScene(Scene& scene, SceneChange& change, std::vector<int>& reached,
                    Verdict& verdict);
};

}  // namespace recoup
