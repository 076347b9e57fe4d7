#include "antenna.h"
#include "common.h"
#include "run.h"

#include <algorithm>
#include <cmath>
#include <dirent.h>
#include <iostream>

namespace recoup {

namespace {

// Cells nearest a failing endpoint that in-place repair tries, to bound its time
constexpr size_t kNearCells = 64;

struct Action {
    std::string instance;
    std::string action;
    std::string reason;
    std::string endpoint;
};

bool isSetupCheck(const std::string& check) {
    return check == "setup" || check == "recovery" || check == "clock_gating_setup" ||
           check == "max_delay" || check == "output_setup";
}

struct Failure {
    int scene = 0;
    int endpoint = 0;
};

class Settler {
public:
    Settler(const std::string& runFolder, int round) : folder_(runFolder), round_(round) {}

    int run();

private:
    std::string folder_;
    int round_;
    std::unique_ptr<RunState> state_;
    ChangeList list_;
    std::map<std::string, Change> changes_;  // by instance
    std::vector<std::string> order_;  // undone ones until the list is written
    std::vector<Action> actions_;
    double setupNoise_ = 0.0;
    double holdNoise_ = 0.0;
    double setupPrediction_ = 0.0;
    double holdPrediction_ = 0.0;
    // What in-place repairs must clear the bar by: the prediction part, plus the noise part
    // once the round knows that a reroute follows it
    double setupMargin_ = 0.0;
    double holdMargin_ = 0.0;

    std::string lastChangeList() const;
    void readPredictionParts();
    void aim(bool rerouteFollows);
    bool shortOfTarget(const Scene& scene, const Endpoint& endpoint) const;
    bool withinNoise(const Scene& scene, const Endpoint& endpoint) const;
    bool hasInPlaceCandidate(const Scene& scene, const Endpoint& endpoint) const;
    int reroutesMade() const;
    void setBars();
    bool failsBar(const Scene& scene, const Endpoint& endpoint) const;
    std::vector<Failure> failures() const;
    std::vector<std::pair<std::string, ViolationRecord>> newViolations() const;
    bool restoreOnNet(const ViolationRecord& violation);
    using Cone = std::vector<std::pair<int, int>>;  // distance, instance
    void repairSetup(Scene& scene, const Endpoint& endpoint, const Cone& cone);
    void repairHold(Scene& scene, const Endpoint& endpoint, const Cone& cone);
    bool restore(const Failure& failure);
    bool restoreAround(const std::vector<int>& pins, const std::string& reason,
                       const std::string& where);
    void dropChange(const std::string& instance);
    void setChange(const std::string& instance, const std::string& master);
    std::vector<std::pair<int, int>> coneByDepth(const Scene& scene, int pin) const;
    mutable std::vector<int> depth_;  // per pin, -1 outside the cone being walked
    std::vector<std::string> variants(int instance) const;
    std::map<std::string, std::vector<std::string>> bySignature_;
};

// Settle rounds and reroutes are counted apart, since a round may be in place only.
int Settler::reroutesMade() const {
    int count = 0;
    std::string base = folder_ + "/reroute";
    if (DIR* directory = opendir(base.c_str())) {
        while (dirent* entry = readdir(directory)) {
            std::string name = entry->d_name;
            if (!name.empty() && name.find_first_not_of("0123456789") == std::string::npos) {
                count++;
            }
        }
        closedir(directory);
    }
    return std::max(count, 1);
}

std::string Settler::lastChangeList() const {
    for (int r = round_ - 1; r >= 0; r--) {
        std::string path = folder_ + "/settle/" + std::to_string(r) + "/changes.txt";
        if (fileExists(path)) {
            return path;
        }
    }
    for (int p = 64; p >= 0; p--) {
        std::string path = folder_ + "/pass/" + std::to_string(p) + "/changes.txt";
        if (fileExists(path)) {
            return path;
        }
    }
    fail("no change list under " + folder_ + "/pass or " + folder_ + "/settle");
}

// A bar, as settling judges it: met setup may lose the reroute noise, hold may not go negative.
void Settler::setBars() {
    for (Scene& scene : state_->scenes) {
        for (Endpoint& endpoint : scene.endpoints) {
            if (endpoint.setupLike) {
                endpoint.limit = endpoint.startSlack >= 0 ? -setupNoise_ : endpoint.startSlack;
            } else {
                endpoint.limit = std::min(0.0, endpoint.startSlack);
            }
        }
    }
}

bool Settler::failsBar(const Scene& scene, const Endpoint& endpoint) const {
    double slack = state_->engine->currentSlack(scene, endpoint);
    return slack < endpoint.limit - 1e-6;
}

// What an in-place repair aims at: the bar plus the margin of its check.
bool Settler::shortOfTarget(const Scene& scene, const Endpoint& endpoint) const {
    double margin = endpoint.setupLike ? setupMargin_ : holdMargin_;
    double slack = state_->engine->currentSlack(scene, endpoint);
    return slack < endpoint.limit + margin - 1e-6;
}

// The guards' prediction parts, the largest over the passes' guard tables; where no check
// pass measured one, the first-pass guard stands in.
void Settler::readPredictionParts() {
    double setup = std::nan("");
    double hold = std::nan("");
    bool seen = false;
    for (int p = 0; p <= 64; p++) {
        std::string path = folder_ + "/pass/" + std::to_string(p) + "/guards.tsv";
        if (!fileExists(path)) {
            continue;
        }
        seen = true;
        readTable(path, {"check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"},
                  [&](const Row& row) {
                      double value = row.numberOrMissing(3);
                      double& part = row[0] == "setup" ? setup : hold;
                      if (!std::isnan(value) && (std::isnan(part) || value > part)) {
                          part = value;
                      }
                  });
    }
    if (!seen) {
        fail("no guards.tsv under " + folder_ + "/pass, so in-place repairs have no margin");
    }
    setupPrediction_ = std::isnan(setup) ? state_->settings["setup_guard_ps"] : setup;
    holdPrediction_ = std::isnan(hold) ? state_->settings["hold_guard_ps"] : hold;
}

void Settler::aim(bool rerouteFollows) {
    setupMargin_ = setupPrediction_ + (rerouteFollows ? setupNoise_ : 0.0);
    holdMargin_ = holdPrediction_ + (rerouteFollows ? holdNoise_ : 0.0);
}

// Close enough to its bar that the next reroute's noise can take it below
bool Settler::withinNoise(const Scene& scene, const Endpoint& endpoint) const {
    double noise = endpoint.setupLike ? setupNoise_ : holdNoise_;
    double slack = state_->engine->currentSlack(scene, endpoint);
    return slack < endpoint.limit + noise - 1e-6;
}

// Whether in-place repair would have anything to try on this endpoint: a swap of the passes
// to undo in its cone, or, among the cells it looks at, a faster variant for setup or a
// slower one for hold. Leakage orders the variants, as it does in hold repair.
bool Settler::hasInPlaceCandidate(const Scene& scene, const Endpoint& endpoint) const {
    const Design& design = *state_->design;
    Cone cone = coneByDepth(scene, endpoint.pin);
    if (endpoint.setupLike) {
        for (const auto& [distance, instance] : cone) {
            auto change = changes_.find(design.instances[instance].name);
            if (change != changes_.end() && change->second.kind == MoveKind::Swap &&
                state_->leakage(change->second.oldMaster) >
                    state_->leakage(change->second.newMaster)) {
                return true;
            }
        }
    }
    size_t tried = 0;
    for (const auto& [distance, instance] : cone) {
        if (tried++ >= kNearCells) {
            break;
        }
        const Instance& target = design.instances[instance];
        if (!endpoint.setupLike && (target.kind == "flop" || target.kind == "latch")) {
            continue;
        }
        double leakageNow = state_->leakage(target.master);
        for (const std::string& master : variants(instance)) {
            double leakage = state_->leakage(master);
            bool helps = endpoint.setupLike ? leakage > leakageNow
                                            : leakage >= 0 && leakage < leakageNow;
            if (helps) {
                return true;
            }
        }
    }
    return false;
}

// An endpoint already failing setup at the start fails a bar only when its slow scene's
// TNS or failing count is worse than at the start.
std::vector<Failure> Settler::failures() const {
    std::map<std::string, std::pair<double, int>> startTotals;
    for (const SceneRecord& scene : state_->start.scenes) {
        auto& totals = startTotals[scene.name];
        for (const EndpointRecord& endpoint : scene.endpoints) {
            if (isSetupCheck(endpoint.check) && endpoint.slack < 0) {
                totals.first += endpoint.slack;
                totals.second++;
            }
        }
    }

    std::vector<Failure> found;
    for (size_t s = 0; s < state_->scenes.size(); s++) {
        const Scene& scene = state_->scenes[s];
        double total = 0.0;
        int count = 0;
        std::vector<Failure> oldFailures;
        for (size_t e = 0; e < scene.endpoints.size(); e++) {
            const Endpoint& endpoint = scene.endpoints[e];
            double slack = state_->engine->currentSlack(scene, endpoint);
            bool setup = isSetupCheck(endpoint.check);
            if (setup && slack < 0) {
                total += slack;
                count++;
            }
            if (!failsBar(scene, endpoint)) {
                continue;
            }
            Failure failure{static_cast<int>(s), static_cast<int>(e)};
            if (endpoint.setupLike && endpoint.startSlack < 0) {
                oldFailures.push_back(failure);
            } else {
                found.push_back(failure);
            }
        }
        const auto& start = startTotals[scene.name];
        bool worse = total < start.first - 1e-6 || count > start.second;
        if (scene.role == Role::Slow && worse) {
            found.insert(found.end(), oldFailures.begin(), oldFailures.end());
        }
    }
    return found;
}

std::vector<std::pair<std::string, ViolationRecord>> Settler::newViolations() const {
    std::set<std::string> before;
    for (const SceneRecord& scene : state_->start.scenes) {
        for (const ViolationRecord& violation : scene.violations) {
            before.insert(scene.name + "\t" + violation.pin + "\t" + violation.kind);
        }
    }
    std::vector<std::pair<std::string, ViolationRecord>> added;
    for (const SceneRecord& scene : state_->current.scenes) {
        for (const ViolationRecord& violation : scene.violations) {
            if (!before.count(scene.name + "\t" + violation.pin + "\t" + violation.kind)) {
                added.push_back({scene.name, violation});
            }
        }
    }
    return added;
}

// Instances of the fan-in cone with their distance from the endpoint, nearest first
std::vector<std::pair<int, int>> Settler::coneByDepth(const Scene& scene, int pin) const {
    const Design& design = *state_->design;
    if (depth_.size() < design.pins.size()) {
        depth_.assign(design.pins.size(), -1);
    }
    std::vector<int> work = {pin};
    depth_[pin] = 0;
    std::map<int, int> instances;
    for (size_t next = 0; next < work.size(); next++) {
        int current = work[next];
        int instance = design.pins[current].instance;
        if (instance >= 0 && instances.count(instance) == 0) {
            instances[instance] = depth_[current];
        }
        for (int index : scene.fanin[current]) {
            const Arc& arc = scene.arcs[index];
            if (arc.active && depth_[arc.from] < 0) {
                depth_[arc.from] = depth_[current] + (arc.cell ? 1 : 0);
                work.push_back(arc.from);
            }
        }
    }
    for (int visited : work) {
        depth_[visited] = -1;
    }
    std::vector<std::pair<int, int>> ordered;
    for (const auto& [instance, distance] : instances) {
        ordered.push_back({distance, instance});
    }
    std::sort(ordered.begin(), ordered.end());
    return ordered;
}

void Settler::dropChange(const std::string& instance) {
    changes_.erase(instance);
}

void Settler::setChange(const std::string& instance, const std::string& master) {
    const std::string startMaster = state_->startMasterOf(instance);
    if (master == startMaster) {
        dropChange(instance);
        return;
    }
    Change change;
    change.instance = instance;
    change.oldMaster = startMaster;
    change.newMaster = master;
    change.kind = state_->sameFootprint(startMaster, master) ? MoveKind::Swap : MoveKind::Size;
    if (changes_.count(instance) == 0) {
        order_.push_back(instance);
    }
    changes_[instance] = change;
}

// Undo the passes' swaps in the cone, smallest saving first, then try faster variants.
void Settler::repairSetup(Scene& scene, const Endpoint& endpoint, const Cone& cone) {
    Design& design = *state_->design;
    Engine& engine = *state_->engine;
    std::string endpointName = design.pins[endpoint.pin].name;

    std::vector<std::pair<double, int>> swaps;
    for (const auto& [distance, instance] : cone) {
        auto change = changes_.find(design.instances[instance].name);
        if (change != changes_.end() && change->second.kind == MoveKind::Swap) {
            double saving = state_->leakage(change->second.oldMaster) -
                            state_->leakage(change->second.newMaster);
            // a faster variant settling chose itself is not undone
            if (saving > 0) {
                swaps.push_back({saving, instance});
            }
        }
    }
    std::sort(swaps.begin(), swaps.end());
    for (const auto& [saving, instance] : swaps) {
        if (!shortOfTarget(scene, endpoint)) {
            return;
        }
        const std::string& name = design.instances[instance].name;
        Verdict verdict = engine.tryMove(instance, MoveKind::Swap, state_->startMasterOf(name));
        if (verdict.accepted) {
            dropChange(name);
            actions_.push_back({name, "undone", "setup", endpointName});
        }
    }

    // faster variants of equal footprint, nearest the endpoint first
    size_t tried = 0;
    for (const auto& [distance, instance] : cone) {
        if (!shortOfTarget(scene, endpoint) || tried++ >= kNearCells) {
            return;
        }
        Instance& target = design.instances[instance];
        std::string previous = target.master;
        std::string best;
        double bestSlack = engine.currentSlack(scene, endpoint);
        for (const std::string& master : variants(instance)) {
            Verdict verdict = engine.tryMove(instance, MoveKind::Swap, master);
            if (!verdict.accepted) {
                continue;
            }
            double slack = engine.currentSlack(scene, endpoint);
            engine.forceMaster(instance, previous);
            if (slack > bestSlack + 1e-6) {
                bestSlack = slack;
                best = master;
            }
        }
        if (!best.empty() && engine.tryMove(instance, MoveKind::Swap, best).accepted) {
            setChange(target.name, best);
            actions_.push_back({target.name, "swap", "setup", endpointName});
        }
    }
}

// Same function, same footprint as at the start, allowed and known in every scene
std::vector<std::string> Settler::variants(int instance) const {
    const Instance& target = state_->design->instances[instance];
    std::vector<std::string> found;
    if (target.dontTouch || target.kind == "clock" || target.kind == "clock_gate" ||
        target.kind == "macro" || target.kind == "physical") {
        return found;
    }
    const LibCell* current = state_->libraries->typical().cell(target.master);
    if (!current) {
        return found;
    }
    // The present master's footprint, not the start's: a downsized cell's start master would need
    // legalizing and a reroute, so it is a restore and never an in-place variant.
    auto group = bySignature_.find(current->signature);
    if (group == bySignature_.end()) {
        return found;
    }
    for (const std::string& master : group->second) {
        if (master != target.master && state_->sameFootprint(target.master, master) &&
            !state_->barred(master) && state_->inEveryScene(master)) {
            found.push_back(master);
        }
    }
    return found;
}

// Slower variants of equal footprint near the endpoint, each checked on every scene.
void Settler::repairHold(Scene& scene, const Endpoint& endpoint, const Cone& cone) {
    Design& design = *state_->design;
    Engine& engine = *state_->engine;
    std::string endpointName = design.pins[endpoint.pin].name;

    size_t tried = 0;
    for (const auto& [distance, instance] : cone) {
        if (!shortOfTarget(scene, endpoint) || tried++ >= kNearCells) {
            return;
        }
        Instance& target = design.instances[instance];
        if (target.kind == "flop" || target.kind == "latch") {
            continue;
        }
        double leakageNow = state_->leakage(target.master);
        std::vector<std::pair<double, std::string>> slower;
        for (const std::string& master : variants(instance)) {
            double leakage = state_->leakage(master);
            if (leakage >= 0 && leakage < leakageNow) {
                slower.push_back({leakage, master});
            }
        }
        std::sort(slower.begin(), slower.end());
        std::string previous = target.master;
        for (const auto& [leakage, master] : slower) {
            double before = engine.currentSlack(scene, endpoint);
            if (!engine.tryMove(instance, MoveKind::Swap, master).accepted) {
                continue;
            }
            if (engine.currentSlack(scene, endpoint) <= before + 1e-6) {
                engine.forceMaster(instance, previous);
                continue;
            }
            setChange(target.name, master);
            actions_.push_back({target.name, "swap", "hold", endpointName});
            break;
        }
    }
}

// Restoring removals and sizes in the cone needs a reroute, so it is only listed.
bool Settler::restore(const Failure& failure) {
    const Scene& scene = state_->scenes[failure.scene];
    const Endpoint& endpoint = scene.endpoints[failure.endpoint];
    return restoreAround(state_->faninCone(scene, {endpoint.pin}),
                         endpoint.setupLike ? "setup" : "hold",
                         state_->design->pins[endpoint.pin].name);
}

bool Settler::restoreOnNet(const ViolationRecord& violation) {
    int pin = state_->design->findPin(violation.pin);
    int net = pin >= 0 ? state_->design->pins[pin].net : -1;
    if (net < 0) {
        return false;
    }
    const Net& target = state_->design->nets[net];
    std::vector<int> pins = target.loads;
    if (target.driver >= 0) {
        pins.push_back(target.driver);
    }
    return restoreAround(pins, violation.kind, violation.pin);
}

// Sizes on the pins and removals that fed them are dropped from the list
bool Settler::restoreAround(const std::vector<int>& pins, const std::string& reason,
                            const std::string& where) {
    std::vector<std::string> restores;
    for (int member : pins) {
        int instance = state_->design->pins[member].instance;
        if (instance < 0) {
            continue;
        }
        const std::string& name = state_->design->instances[instance].name;
        auto change = changes_.find(name);
        if (change != changes_.end() && change->second.kind == MoveKind::Size) {
            restores.push_back(name);
        }
    }
    for (const std::string& name : state_->removalsFeeding(pins)) {
        if (changes_.count(name)) {
            restores.push_back(name);
        }
    }
    std::sort(restores.begin(), restores.end());
    restores.erase(std::unique(restores.begin(), restores.end()), restores.end());
    for (const std::string& name : restores) {
        dropChange(name);
        actions_.push_back({name, "restored", reason, where});
    }
    return !restores.empty();
}

int Settler::run() {
    std::string out = folder_ + "/settle/" + std::to_string(round_);
    state_ = std::make_unique<RunState>(folder_, out + "/snap");
    int maxReroutes = static_cast<int>(state_->settings["max_reroutes"]);
    list_ = readChangeList(lastChangeList());
    std::string design;
    std::string checksum;
    if (fileExists(folder_ + "/start.txt")) {
        readStart(folder_, design, checksum);
        if (design != list_.design || checksum != list_.checksum) {
            fail("the last change list's start line does not match start.txt");
        }
    }
    state_->checkChanges(list_);
    state_->indexRemovals(list_);
    for (const Change& change : list_.changes) {
        changes_[change.instance] = change;
        order_.push_back(change.instance);
    }
    if (!state_->noise.present) {
        fail("no probe/guards.tsv in " + folder_ + ", so settling has no reroute noise");
    }
    setupNoise_ = state_->noise.setup;
    holdNoise_ = state_->noise.hold;
    for (const auto& [master, record] : state_->masters) {
        if (const LibCell* cell = state_->libraries->typical().cell(master)) {
            bySignature_[cell->signature].push_back(master);
        }
    }
    state_->setStartSlacks();
    state_->engine->setLimits({0.0, 0.0});
    setBars();
    readPredictionParts();

    // The layer stops after round max_reroutes + 2, so a reroute asked for there never comes,
    // and a reroute asked for in the round before it leaves no round to time an in-place repair.
    int made = reroutesMade();
    int lastRound = maxReroutes + 2;
    bool rerouteLeft = made < maxReroutes && round_ < lastRound;
    bool lastRerouteAhead = made + 1 >= maxReroutes || round_ + 1 >= lastRound;
    bool timedAfterReroute = round_ + 1 < lastRound;

    // in place first, aiming at the bar plus the prediction part
    aim(false);
    std::vector<Failure> repaired = failures();
    for (const Failure& failure : repaired) {
        Scene& scene = state_->scenes[failure.scene];
        const Endpoint& endpoint = scene.endpoints[failure.endpoint];
        if (!failsBar(scene, endpoint)) {
            continue;
        }
        Cone cone = coneByDepth(scene, endpoint.pin);
        if (endpoint.setupLike) {
            repairSetup(scene, endpoint, cone);
        } else {
            repairHold(scene, endpoint, cone);
        }
    }

    // electrical violations the start lacks: undo a swap on the driving cell in place,
    // restore removals and sizes on the net otherwise
    std::vector<std::pair<std::string, ViolationRecord>> electrical;
    for (const auto& [sceneName, violation] : newViolations()) {
        int pin = state_->design->findPin(violation.pin);
        int net = pin >= 0 ? state_->design->pins[pin].net : -1;
        int driver = net >= 0 ? state_->design->nets[net].driver : -1;
        int instance = driver >= 0 ? state_->design->pins[driver].instance : -1;
        std::string name = instance >= 0 ? state_->design->instances[instance].name : "";
        auto change = changes_.find(name);
        if (change != changes_.end() && change->second.kind == MoveKind::Swap) {
            state_->engine->forceMaster(instance, state_->startMasterOf(name));
            dropChange(name);
            actions_.push_back({name, "undone", violation.kind, violation.pin});
        } else {
            electrical.push_back({sceneName, violation});
        }
    }

    // nets with more antenna violations than at the start, restored like electrical ones
    for (const ViolationRecord& violation :
         antennaFailures(*state_->design, folder_ + "/snap/0", out + "/snap")) {
        electrical.push_back({"-", violation});
    }

    // what still fails, and whether a reroute may fix it
    auto restoresSoFar = [&]() {
        return std::count_if(actions_.begin(), actions_.end(),
                             [](const Action& action) { return action.action == "restored"; });
    };
    std::vector<Failure> remaining = failures();
    bool restored = false;
    if (rerouteLeft) {
        for (const Failure& failure : remaining) {
            restored = restore(failure) || restored;
        }
        for (const auto& [sceneName, violation] : electrical) {
            restored = restoreOnNet(violation) || restored;
        }
    }
    long forFailures = restoresSoFar();

    // A reroute follows, and its noise lands on every repair of this round, so they must clear
    // the noise part too: repair further in place, and restore the cones of those still short.
    long forMargin = 0;
    long forRoom = 0;
    if (restored) {
        aim(true);
        std::vector<Failure> repairedInPlace;
        for (const Failure& failure : repaired) {
            const Scene& scene = state_->scenes[failure.scene];
            if (!failsBar(scene, scene.endpoints[failure.endpoint])) {
                repairedInPlace.push_back(failure);
            }
        }
        for (const Failure& failure : repairedInPlace) {
            Scene& scene = state_->scenes[failure.scene];
            const Endpoint& endpoint = scene.endpoints[failure.endpoint];
            Cone cone = coneByDepth(scene, endpoint.pin);
            if (endpoint.setupLike) {
                repairSetup(scene, endpoint, cone);
            } else {
                repairHold(scene, endpoint, cone);
            }
        }
        for (const Failure& failure : repairedInPlace) {
            const Scene& scene = state_->scenes[failure.scene];
            if (shortOfTarget(scene, scene.endpoints[failure.endpoint])) {
                restore(failure);
            }
        }
        forMargin = restoresSoFar() - forFailures;

        // Nothing can restore after the last reroute. An endpoint that in-place repair cannot
        // reach then must have the noise in hand before it.
        if (lastRerouteAhead) {
            for (size_t s = 0; s < state_->scenes.size(); s++) {
                const Scene& scene = state_->scenes[s];
                for (size_t e = 0; e < scene.endpoints.size(); e++) {
                    const Endpoint& endpoint = scene.endpoints[e];
                    if (withinNoise(scene, endpoint) &&
                        !(timedAfterReroute && hasInPlaceCandidate(scene, endpoint))) {
                        restore({static_cast<int>(s), static_cast<int>(e)});
                    }
                }
            }
            forRoom = restoresSoFar() - forFailures - forMargin;
        }
    }

    makeDirectories(out);
    TableWriter actions(out + "/actions.tsv", {"instance", "action", "reason", "endpoint"});
    for (const Action& action : actions_) {
        actions.row({action.instance, action.action, action.reason, action.endpoint});
    }
    TableWriter failing(out + "/failing.tsv", {"scene", "pin", "check", "slack", "limit"});
    for (const Failure& failure : remaining) {
        const Scene& scene = state_->scenes[failure.scene];
        const Endpoint& endpoint = scene.endpoints[failure.endpoint];
        failing.row({scene.name, state_->design->pins[endpoint.pin].name, endpoint.check,
                     formatNumber(state_->engine->currentSlack(scene, endpoint)),
                     formatNumber(endpoint.limit)});
    }
    for (const auto& [sceneName, violation] : electrical) {
        failing.row({sceneName, violation.pin, violation.kind,
                     formatNumber(violation.limit - violation.value), formatNumber(violation.limit)});
    }
    ChangeList result;
    result.design = list_.design;
    result.checksum = list_.checksum;
    compactOrder(order_, changes_);
    for (const std::string& name : order_) {
        result.changes.push_back(changes_.at(name));
    }
    actions.close();
    failing.close();
    writeChangeList(out + "/changes.txt", result);

    std::cerr << "recoup-engine: settle " << round_ << ": " << actions_.size() << " actions, "
              << remaining.size() << " endpoints and " << electrical.size()
              << " electrical violations still failing\n";
    if (restored) {
        std::cerr << "recoup-engine: settle " << round_ << ": restored " << forFailures
                  << " for what still fails, " << forMargin << " for the in-place margin, "
                  << forRoom << " for room before the last reroute\n";
        return 3;
    }
    return remaining.empty() && electrical.empty() ? 0 : 1;
}

}  // namespace

int runSettle(const std::string& runFolder, int round) {
    Settler settler(runFolder, round);
    return settler.run();
}

}  // namespace recoup
