// What plan and settle both read from a run folder
#pragma once

#include "moves.h"
#include "snapshot.h"
#include "timing.h"

#include <array>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace recoup {

int runPlan(const std::string& runFolder, int pass);
int runSettle(const std::string& runFolder, int round);
int runPredict(const std::string& runFolder, int pass, const std::string& changesPath,
               const std::string& outPath);
int runAccuracy(const std::string& predictPath, const std::string& snapshot);

struct MoveRecord {
    MoveKind kind = MoveKind::Swap;
    std::string oldMaster;
    std::string newMaster;
    double saved = 0.0;
    double slackUsed = 0.0;
    int pass = 0;
};

struct CandidateRecord {
    std::string instance;
    std::string master;
    std::string kind;
    std::string target;
    std::string action;
    std::string reason;
    double saved = 0.0;
};

// The start and the state a snapshot was taken in
class RunState {
public:
    RunState(const std::string& runFolder, const std::string& snapshotFolder,
             const std::set<std::string>& removed = {});

    std::string folder;
    Settings settings;
    std::map<std::string, MasterRecord> masters;
    std::vector<std::string> dontUse;
    GuardNoise noise;
    Snapshot start;
    Snapshot current;
    std::unique_ptr<LibrarySet> libraries;
    std::unique_ptr<Design> design;
    std::vector<Scene> scenes;
    std::unique_ptr<Engine> engine;
    std::map<std::string, std::string> startMaster;  // instance to master at the start

    double leakage(const std::string& master) const { return libraries->leakage(master); }
    std::string startMasterOf(const std::string& instance) const;
    bool barred(const std::string& master) const;
    bool inEveryScene(const std::string& master) const;
    bool sameFootprint(const std::string& a, const std::string& b) const;
    void checkChanges(const ChangeList& list) const;

    // Start slack of each endpoint, matched by scene, pin, check and clock
    void setStartSlacks();

    // Pins of the fan-in cone of some pins
    std::vector<int> faninCone(const Scene& scene, const std::vector<int>& pins) const;

    // Removals of a change list, by the pins that their buffers used to drive and by the driver
    // of the net that carries those pins now
    void indexRemovals(const ChangeList& list);
    std::vector<std::string> removalsFeeding(const std::vector<int>& pins) const;

    // Nets that now carry loads of the removed buffers
    std::vector<int> mergedNets() const;

    // Puts a removed buffer back, with its start delays, on every scene
    void restoreBuffer(const std::string& name);

private:
    std::map<std::string, RemovedBuffer> removed_;
    std::unordered_map<int, std::vector<std::string>> feeding_;
    mutable std::vector<int> stamp_;
    mutable int generation_ = 0;
    void rememberBuffers(const std::set<std::string>& names);
    void takeStartElectrical();
    std::unique_ptr<Design> startDesign_;
};

std::map<std::string, MoveRecord> readMoves(const std::string& path);
std::vector<CandidateRecord> readCandidates(const std::string& path);
void writeCandidates(const std::string& path, const std::vector<CandidateRecord>& rows);

// Drops the instances a change list no longer holds and keeps one changed again at its
// last place. Callers leave undone instances in the order instead of erasing them, since
// each erase costs the whole list.
template <typename Held>
void compactOrder(std::vector<std::string>& order, const Held& held) {
    std::set<std::string> placed;
    std::vector<std::string> kept;
    for (auto name = order.rbegin(); name != order.rend(); ++name) {
        if (held.count(*name) && placed.insert(*name).second) {
            kept.push_back(*name);
        }
    }
    order.assign(kept.rbegin(), kept.rend());
}

}  // namespace recoup
