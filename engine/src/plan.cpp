#include "common.h"
#include "run.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <iostream>
#include <queue>

namespace recoup {

namespace {

struct Option {
    MoveKind kind = MoveKind::Swap;
    std::string target;  // empty for a removal
    double saved = 0.0;  // against the current master
    double cost = 0.0;
    double rank = 0.0;
};

struct Prospect {
    std::vector<Option> options;  // largest saving first
    size_t next = 0;
    std::string reason;            // when nothing is left to try
    std::string blockedTarget;
    std::string blockedKind = "-";
    double blockedSaved = 0.0;
};

struct GuardRow {
    double first = 0.0;
    double noise = std::nan("");
    double prediction = std::nan("");
    double guard = 0.0;
};

bool placementKept(const std::string& status) {
    return status.rfind("FIRM", 0) == 0 || status.rfind("LOCKED", 0) == 0 ||
           status.rfind("FIXED", 0) == 0 || status.find("KEEP") != std::string::npos;
}

std::string sceneKey(const std::string& scene, const std::string& pin, const std::string& check) {
    return scene + "\t" + pin + "\t" + check;
}

class Planner {
public:
    Planner(const std::string& runFolder, int pass) : folder_(runFolder), pass_(pass) {}

    int run();

private:
    std::string folder_;
    int pass_;
    std::unique_ptr<RunState> state_;
    ChangeList previous_;
    std::map<std::string, MoveRecord> moves_;  // cumulative, by instance
    std::vector<std::string> order_;           // change list order, undone ones until write
    std::set<std::string> held_;
    std::map<std::string, CandidateRecord> rows_;
    GuardRow setupGuard_;
    GuardRow holdGuard_;
    std::vector<std::pair<int, int>> mispredicted_;  // scene, endpoint

    void readPrevious();
    void workOutGuards();
    void undoMispredicted();
    void undoElectrical();
    std::vector<std::string> movesOnNet(int net) const;
    std::set<std::string> instancesBehindShortEndpoints();
    void undoForGuards();
    void undo(const std::string& instance, const std::string& reason);
    void choose();
    void record(const std::string& name, const Option& option, const Verdict& verdict);
    void write();

    Prospect prospect(int instance);
    std::map<std::string, std::vector<std::string>> variants_;  // signature to masters
    void collectVariants();
};

void Planner::readPrevious() {
    std::string pathBase = folder_ + "/pass/" + std::to_string(pass_ - 1) + "/";
    if (pass_ == 0) {
        readStart(folder_, previous_.design, previous_.checksum);
        return;
    }
    previous_ = readChangeList(pathBase + "changes.txt");
    std::string design;
    std::string checksum;
    if (fileExists(folder_ + "/start.txt")) {
        readStart(folder_, design, checksum);
        if (design != previous_.design || checksum != previous_.checksum) {
            fail(pathBase + "changes.txt: start line does not match start.txt");
        }
    }
    // moves and candidates of the last pass carry savings and held cones, when present
    if (fileExists(pathBase + "moves.tsv")) {
        moves_ = readMoves(pathBase + "moves.tsv");
    }
    for (const Change& change : previous_.changes) {
        order_.push_back(change.instance);
        auto found = moves_.find(change.instance);
        if (found == moves_.end() || found->second.kind != change.kind ||
            found->second.newMaster != change.newMaster) {
            MoveRecord move;
            move.kind = change.kind;
            move.oldMaster = change.oldMaster;
            move.newMaster = change.newMaster;
            move.pass = pass_ - 1;
            moves_[change.instance] = move;
        }
    }
    std::set<std::string> listed(order_.begin(), order_.end());
    for (auto move = moves_.begin(); move != moves_.end();) {
        move = listed.count(move->first) ? std::next(move) : moves_.erase(move);
    }
    if (fileExists(pathBase + "candidates.tsv")) {
        for (const CandidateRecord& row : readCandidates(pathBase + "candidates.tsv")) {
            bool electrical = row.reason == "slew" || row.reason == "cap" || row.reason == "fanout";
            if (row.reason == "held_cone" || row.reason == "mispredicted" ||
                (row.action == "undone" && electrical)) {
                held_.insert(row.instance);
            }
            if (row.action == "undone") {
                rows_[row.instance] = row;
            }
        }
    }
}

static double percentileOf(std::vector<double> values, double percentile) {
    if (values.empty()) {
        return 0.0;
    }
    std::sort(values.begin(), values.end());
    size_t rank = static_cast<size_t>(std::ceil(percentile / 100.0 * values.size()));
    rank = std::min(std::max<size_t>(rank, 1), values.size());
    return values[rank - 1];
}

void Planner::workOutGuards() {
    const Settings& settings = state_->settings;
    setupGuard_.first = settings["setup_guard_ps"];
    holdGuard_.first = settings["hold_guard_ps"];
    if (state_->noise.present) {
        setupGuard_.noise = state_->noise.setup;
        holdGuard_.noise = state_->noise.hold;
    }
    if (pass_ == 0) {
        setupGuard_.guard = setupGuard_.first;
        holdGuard_.guard = holdGuard_.first;
        return;
    }

    // prediction part: a high percentile of the error, the largest over every check pass so far
    double setupError = 0.0;
    double holdError = 0.0;
    std::vector<double> setupErrors;
    std::vector<double> holdErrors;
    std::string lastGuards = folder_ + "/pass/" + std::to_string(pass_ - 1) + "/guards.tsv";
    if (fileExists(lastGuards)) {
        readTable(lastGuards, {"check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"},
                  [&](const Row& row) {
                      double value = row.numberOrMissing(3);
                      if (!std::isnan(value)) {
                          (row[0] == "setup" ? setupError : holdError) = value;
                      }
                  });
    }

    std::map<std::string, double> predicted;
    std::string predictPath = folder_ + "/pass/" + std::to_string(pass_ - 1) + "/predict.tsv";
    readTable(predictPath, {"scene", "pin", "check", "slack"}, [&](const Row& row) {
        predicted[sceneKey(row.text(0), row.text(1), row.text(2))] = row.number(3);
    });
    double tolerance = settings["model_tolerance_ps"];
    struct Miss {
        int scene;
        int endpoint;
        double error;
    };
    std::vector<Miss> misses;
    for (size_t s = 0; s < state_->scenes.size(); s++) {
        const Scene& scene = state_->scenes[s];
        for (size_t e = 0; e < scene.endpoints.size(); e++) {
            const Endpoint& endpoint = scene.endpoints[e];
            auto found = predicted.find(
                sceneKey(scene.name, state_->design->pins[endpoint.pin].name, endpoint.check));
            if (found == predicted.end()) {
                continue;
            }
            // Only an optimistic prediction threatens a bar. A pessimistic one costs moves the
            // engine refuses, and the next pass starts from the timer's slack anyway. Hold is
            // compared once merged nets have lost their early wire, as the prediction had.
            double timed = endpoint.setupLike
                               ? endpoint.slack
                               : state_->engine->currentSlack(scene, endpoint);
            double error = std::max(0.0, found->second - timed);
            if (error > tolerance) {
                misses.push_back({static_cast<int>(s), static_cast<int>(e), error});
            }
            (endpoint.setupLike ? setupErrors : holdErrors).push_back(error);
        }
    }

    // The guard's prediction part covers every error up to it. The cones of the endpoints
    // beyond it are undone and held, so one outlier must not set the margin of every
    // other endpoint for the rest of the run.
    double percentile = settings["probe_percentile"];
    setupError = std::max(setupError, percentileOf(setupErrors, percentile));
    holdError = std::max(holdError, percentileOf(holdErrors, percentile));
    for (const Miss& miss : misses) {
        const Endpoint& endpoint = state_->scenes[miss.scene].endpoints[miss.endpoint];
        double covered = std::max(tolerance, endpoint.setupLike ? setupError : holdError);
        if (miss.error > covered) {
            mispredicted_.push_back({miss.scene, miss.endpoint});
        }
    }
    setupGuard_.prediction = setupError;
    holdGuard_.prediction = holdError;
    double setupNoise = std::isnan(setupGuard_.noise) ? 0.0 : setupGuard_.noise;
    double holdNoise = std::isnan(holdGuard_.noise) ? 0.0 : holdGuard_.noise;
    setupGuard_.guard = std::max(setupGuard_.first, setupNoise + setupError);
    holdGuard_.guard = std::max(holdGuard_.first, holdNoise + holdError);
}

void Planner::undo(const std::string& instance, const std::string& reason) {
    auto move = moves_.find(instance);
    if (move == moves_.end()) {
        return;
    }
    Design& design = *state_->design;
    int index = design.findInstance(instance);
    const std::string startMaster = state_->startMasterOf(instance);
    if (move->second.kind == MoveKind::Remove) {
        state_->restoreBuffer(instance);
    } else if (index >= 0) {
        state_->engine->forceMaster(index, startMaster);
    }
    CandidateRecord row;
    row.instance = instance;
    row.master = startMaster;
    row.kind = kindName(move->second.kind);
    row.target = move->second.kind == MoveKind::Remove ? "-" : move->second.newMaster;
    row.action = "undone";
    row.reason = reason;
    row.saved = move->second.saved;
    rows_[instance] = row;
    moves_.erase(move);
}

void Planner::undoMispredicted() {
    std::set<std::string> instances;
    for (size_t s = 0; s < state_->scenes.size(); s++) {
        const Scene& scene = state_->scenes[s];
        std::vector<int> endpoints;
        for (const auto& [sceneIndex, endpointIndex] : mispredicted_) {
            if (sceneIndex == static_cast<int>(s)) {
                endpoints.push_back(scene.endpoints[endpointIndex].pin);
            }
        }
        if (endpoints.empty()) {
            continue;
        }
        std::vector<int> pins = state_->faninCone(scene, endpoints);
        for (int pin : pins) {
            int instance = state_->design->pins[pin].instance;
            if (instance >= 0) {
                instances.insert(state_->design->instances[instance].name);
            }
        }
        for (const std::string& removed : state_->removalsFeeding(pins)) {
            instances.insert(removed);
        }
    }
    // the cone takes no new move; what it holds is undone only where the timer shows a short endpoint
    std::set<std::string> failing = instancesBehindShortEndpoints();
    for (const std::string& name : instances) {
        held_.insert(name);
        if (moves_.count(name) && failing.count(name)) {
            undo(name, "mispredicted");
        }
    }
}

// The check pass times the two wires of every removal joined, as the engine models them. A
// move behind a slew, capacitance or fanout beyond its allowance there is undone and held,
// because the engine's model let it through and would take it again.
void Planner::undoElectrical() {
    if (pass_ == 0) {
        return;
    }
    const Design& design = *state_->design;
    std::map<std::string, std::string> culprits;
    for (const Scene& scene : state_->scenes) {
        for (size_t net = 0; net < design.nets.size(); net++) {
            std::string where;
            std::string reason = state_->engine->electricalExcess(
                scene, static_cast<int>(net), state_->settings["model_tolerance_ps"], where);
            if (reason.empty()) {
                continue;
            }
            for (const std::string& name : movesOnNet(static_cast<int>(net))) {
                culprits.emplace(name, reason);
            }
        }
    }
    for (const auto& [name, reason] : culprits) {
        undo(name, reason);
        held_.insert(name);
    }
    if (!culprits.empty()) {
        std::cerr << "recoup-engine: pass " << pass_ << ": " << culprits.size()
                  << " moves undone for slew, capacitance or fanout\n";
    }
}

// Removals that moved loads onto a net, the move of its driver, and sizes of its loads
std::vector<std::string> Planner::movesOnNet(int net) const {
    const Design& design = *state_->design;
    const Net& target = design.nets[net];
    std::vector<int> pins = target.loads;
    if (target.driver >= 0) {
        pins.push_back(target.driver);
    }
    std::vector<std::string> names;
    for (const std::string& name : state_->removalsFeeding(pins)) {
        if (moves_.count(name)) {
            names.push_back(name);
        }
    }
    for (int pin : pins) {
        int instance = design.pins[pin].instance;
        if (instance < 0) {
            continue;
        }
        const std::string& name = design.instances[instance].name;
        auto move = moves_.find(name);
        if (move != moves_.end() && (pin == target.driver || move->second.kind == MoveKind::Size)) {
            names.push_back(name);
        }
    }
    return names;
}

std::set<std::string> Planner::instancesBehindShortEndpoints() {
    std::set<std::string> names;
    Engine& engine = *state_->engine;
    for (const auto& [sceneIndex, endpointIndex] : mispredicted_) {
        Scene& scene = state_->scenes[sceneIndex];
        const Endpoint& endpoint = scene.endpoints[endpointIndex];
        if (engine.meetsLimit(scene, endpoint, engine.currentSlack(scene, endpoint))) {
            continue;
        }
        std::vector<int> pins = state_->faninCone(scene, {endpoint.pin});
        for (int pin : pins) {
            int instance = state_->design->pins[pin].instance;
            if (instance >= 0) {
                names.insert(state_->design->instances[instance].name);
            }
        }
        for (const std::string& removed : state_->removalsFeeding(pins)) {
            names.insert(removed);
        }
    }
    return names;
}

// Guards above the first pass's may leave endpoints short: undo moves in their cones,
// most slack consumed first, until each endpoint meets its limit again.
void Planner::undoForGuards() {
    if (pass_ == 0) {
        return;
    }
    Engine& engine = *state_->engine;
    for (Scene& scene : state_->scenes) {
        for (Endpoint& endpoint : scene.endpoints) {
            double slack = engine.currentSlack(scene, endpoint);
            if (engine.meetsLimit(scene, endpoint, slack)) {
                continue;
            }
            // setup is given back by swaps and sizes, hold by removals
            std::vector<int> pins = state_->faninCone(scene, {endpoint.pin});
            std::vector<std::pair<double, std::string>> suspects;
            std::set<std::string> names;
            if (endpoint.setupLike) {
                for (int pin : pins) {
                    int instance = state_->design->pins[pin].instance;
                    if (instance >= 0) {
                        names.insert(state_->design->instances[instance].name);
                    }
                }
            } else {
                for (const std::string& name : state_->removalsFeeding(pins)) {
                    names.insert(name);
                }
            }
            for (const std::string& name : names) {
                auto move = moves_.find(name);
                bool removal = move != moves_.end() && move->second.kind == MoveKind::Remove;
                if (move != moves_.end() && removal != endpoint.setupLike) {
                    suspects.push_back({move->second.slackUsed, name});
                }
            }
            std::sort(suspects.begin(), suspects.end(),
                      [](const auto& a, const auto& b) { return a.first > b.first; });
            for (const auto& suspect : suspects) {
                undo(suspect.second, "guard_raised");
                slack = engine.currentSlack(scene, endpoint);
                if (engine.meetsLimit(scene, endpoint, slack)) {
                    break;
                }
            }
        }
    }
}

void Planner::collectVariants() {
    const CornerLibraries& typical = state_->libraries->typical();
    for (const auto& [name, master] : state_->masters) {
        const LibCell* cell = typical.cell(name);
        if (cell) {
            variants_[cell->signature].push_back(name);
        }
    }
}

Prospect Planner::prospect(int index) {
    Prospect result;
    RunState& state = *state_;
    const Design& design = *state.design;
    const Instance& instance = design.instances[index];
    const Settings& settings = state.settings;

    if (instance.dontTouch) {
        result.reason = "dont_touch";
        return result;
    }
    if (instance.kind == "macro" || instance.kind == "physical") {
        result.reason = "physical";
        return result;
    }
    if (instance.kind == "clock" || instance.kind == "clock_gate") {
        result.reason = "clock_network";
        return result;
    }

    // protections that allow same-footprint swaps only
    std::string restriction;
    bool onDontTouchNet = false;
    bool onClockNet = false;
    for (int pin : instance.pins) {
        int net = design.pins[pin].net;
        if (net < 0) {
            continue;
        }
        onDontTouchNet = onDontTouchNet || design.nets[net].dontTouch;
        onClockNet = onClockNet || design.nets[net].clock;
    }
    if (onDontTouchNet) {
        restriction = "dont_touch_net";
    } else if (onClockNet) {
        restriction = "clock_pin";
    } else if (placementKept(instance.status)) {
        restriction = "placement_kept";
    } else if (instance.kind == "port_buffer") {
        restriction = "port_buffer";
    }

    const LibCell* current = state.libraries->typical().cell(instance.master);
    if (!current) {
        result.reason = "no_variant";
        return result;
    }
    const std::string startMaster = state.startMasterOf(instance.name);
    double currentLeakage = current->leakage;
    bool dontUseOnly = false;
    auto block = [&](const std::string& reason, MoveKind kind, const std::string& target,
                     double saved) {
        if (result.blockedTarget.empty() || saved > result.blockedSaved) {
            result.blockedTarget = target;
            result.blockedKind = kindName(kind);
            result.blockedSaved = saved;
            result.reason = reason;
        }
    };

    for (const std::string& master : variants_[current->signature]) {
        if (master == instance.master) {
            continue;
        }
        double leakage = state.leakage(master);
        if (leakage < 0 || leakage >= currentLeakage) {
            continue;
        }
        if (!state.inEveryScene(master)) {
            continue;
        }
        MoveKind kind = state.sameFootprint(startMaster, master) ? MoveKind::Swap : MoveKind::Size;
        const LibCell* variant = state.libraries->typical().cell(master);
        if (kind == MoveKind::Size && variant->area > current->area + 1e-9) {
            continue;  // a lower Vt in a larger size is not a downsize
        }
        if ((kind == MoveKind::Swap && settings["vt_swap"] == 0) ||
            (kind == MoveKind::Size && settings["resize"] == 0)) {
            continue;
        }
        if (state.barred(master)) {
            dontUseOnly = true;
            continue;
        }
        if (kind == MoveKind::Size && !restriction.empty()) {
            block(restriction, kind, master, currentLeakage - leakage);
            continue;
        }
        Option option;
        option.kind = kind;
        option.target = master;
        option.saved = currentLeakage - leakage;
        result.options.push_back(option);
    }

    // buffer removal
    if (current->buffer && settings["remove_buffers"] != 0 && instance.kind != "clock") {
        std::string why;
        if (!restriction.empty()) {
            block(restriction, MoveKind::Remove, "-", currentLeakage);
        } else if (!state.engine->removable(index, why)) {
            block(why, MoveKind::Remove, "-", currentLeakage);
        } else {
            Option option;
            option.kind = MoveKind::Remove;
            option.saved = currentLeakage;
            result.options.push_back(option);
        }
    }

    if (result.options.empty()) {
        if (result.reason.empty()) {
            result.reason = dontUseOnly ? "dont_use" : "no_variant";
        }
        return result;
    }
    for (Option& option : result.options) {
        option.cost = state.engine->estimateCost(index, option.kind, option.target);
        option.rank = option.saved / std::max(option.cost, 0.01);
    }
    // An instance takes one move a pass, so its largest saving is tried first.
    std::sort(result.options.begin(), result.options.end(),
              [](const Option& a, const Option& b) {
                  if (a.saved != b.saved) {
                      return a.saved > b.saved;
                  }
                  return a.rank > b.rank;
              });
    return result;
}

void Planner::choose() {
    RunState& state = *state_;
    Design& design = *state.design;
    collectVariants();

    std::vector<Prospect> prospects(design.instances.size());
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry> queue;
    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance& instance = design.instances[i];
        Prospect& prospect = prospects[i];
        prospect = this->prospect(static_cast<int>(i));
        if (held_.count(instance.name) && !prospect.options.empty()) {
            if (rows_.count(instance.name) == 0) {
                const Option& best = prospect.options.front();
                rows_[instance.name] = {instance.name, state.startMasterOf(instance.name),
                                        kindName(best.kind),
                                        best.target.empty() ? "-" : best.target,
                                        "rejected", "held_cone", best.saved};
            }
            prospect.options.clear();
            continue;
        }
        if (!prospect.options.empty()) {
            queue.push({prospect.options.front().rank, static_cast<int>(i)});
        }
    }

    // Slack freed late in the queue, by a removal for example, can admit a move refused
    // earlier, so refused instances get up to two more rounds.
    int accepted = 0;
    int tried = 0;
    for (int round = 0; round < 3; round++) {
        int acceptedBefore = accepted;
        while (!queue.empty()) {
            int index = queue.top().second;
            queue.pop();
            Prospect& prospect = prospects[index];
            if (prospect.next >= prospect.options.size()) {
                continue;
            }
            const Option option = prospect.options[prospect.next];
            std::string name = design.instances[index].name;
            tried++;
            Verdict verdict = state.engine->tryMove(index, option.kind, option.target);
            if (verdict.accepted) {
                accepted++;
                prospect.options.clear();
                record(name, option, verdict);
                continue;
            }
            if (prospect.next == 0 || prospect.reason.empty()) {
                prospect.reason = verdict.reason;
                prospect.blockedTarget = option.target.empty() ? "-" : option.target;
                prospect.blockedKind = kindName(option.kind);
                prospect.blockedSaved = option.saved;
            }
            prospect.next++;
            if (prospect.next < prospect.options.size()) {
                queue.push({prospect.options[prospect.next].rank, index});
            }
        }
        if (accepted == acceptedBefore) {
            break;
        }
        for (size_t i = 0; i < prospects.size(); i++) {
            Prospect& prospect = prospects[i];
            if (!prospect.options.empty()) {
                prospect.next = 0;
                queue.push({prospect.options.front().rank, static_cast<int>(i)});
            }
        }
    }
    std::cerr << "recoup-engine: pass " << pass_ << ": " << accepted << " moves accepted of "
              << tried << " tried\n";

    // one row for each instance: its move, or the reason it has none
    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance& instance = design.instances[i];
        const Prospect& prospect = prospects[i];
        if (moves_.count(instance.name) || rows_.count(instance.name)) {
            continue;
        }
        CandidateRecord row;
        row.instance = instance.name;
        row.master = state.startMasterOf(instance.name);
        row.kind = prospect.blockedKind;
        row.target = prospect.blockedTarget.empty() ? "-" : prospect.blockedTarget;
        row.action = "rejected";
        row.reason = prospect.reason.empty() ? "no_variant" : prospect.reason;
        row.saved = prospect.blockedSaved;
        if (row.kind == "-") {
            row.target = "-";
            row.saved = 0.0;
        }
        rows_[instance.name] = row;
    }
}

void Planner::record(const std::string& name, const Option& option, const Verdict& verdict) {
    const RunState& state = *state_;
    const std::string startMaster = state.startMasterOf(name);
    MoveRecord& move = moves_[name];
    if (move.oldMaster.empty()) {
        order_.push_back(name);
        move.slackUsed = 0.0;
    }
    move.oldMaster = startMaster;
    if (option.kind == MoveKind::Remove) {
        move.kind = MoveKind::Remove;
        move.newMaster.clear();
        move.saved = state.leakage(startMaster);
    } else {
        move.newMaster = option.target;
        move.kind =
            state.sameFootprint(startMaster, option.target) ? MoveKind::Swap : MoveKind::Size;
        move.saved = state.leakage(startMaster) - state.leakage(option.target);
    }
    move.slackUsed += verdict.slackUsed;
    move.pass = pass_;
    rows_.erase(name);
}

void Planner::write() {
    RunState& state = *state_;
    std::string out = folder_ + "/pass/" + std::to_string(pass_);
    makeDirectories(out);
    compactOrder(order_, moves_);

    // change list
    ChangeList list;
    list.design = previous_.design;
    list.checksum = previous_.checksum;
    for (const std::string& name : order_) {
        const MoveRecord& move = moves_.at(name);
        Change change;
        change.instance = name;
        change.oldMaster = move.oldMaster;
        change.newMaster = move.newMaster;
        change.kind = move.kind;
        list.changes.push_back(change);
    }

    TableWriter moves(out + "/moves.tsv", {"instance", "kind", "old_master", "new_master",
                                           "saved_nw", "slack_used_ps", "pass"});
    for (const std::string& name : order_) {
        const MoveRecord& move = moves_.at(name);
        moves.row({name, kindName(move.kind), move.oldMaster,
                   move.newMaster.empty() ? "-" : move.newMaster, formatNumber(move.saved),
                   formatNumber(move.slackUsed), std::to_string(move.pass)});
    }

    TableWriter predict(out + "/predict.tsv", {"scene", "pin", "check", "slack"});
    for (const Scene& scene : state.scenes) {
        for (const Endpoint& endpoint : scene.endpoints) {
            predict.row({scene.name, state.design->pins[endpoint.pin].name, endpoint.check,
                         formatNumber(state.engine->currentSlack(scene, endpoint))});
        }
    }

    std::vector<CandidateRecord> rows;
    for (const std::string& name : order_) {
        const MoveRecord& move = moves_.at(name);
        rows.push_back({name, move.oldMaster, kindName(move.kind),
                        move.newMaster.empty() ? "-" : move.newMaster, "applied", "ok",
                        move.saved});
    }
    for (const auto& [name, row] : rows_) {
        if (moves_.count(name) == 0) {
            rows.push_back(row);
        }
    }
    std::sort(rows.begin(), rows.end(), [](const CandidateRecord& a, const CandidateRecord& b) {
        return a.instance < b.instance;
    });

    TableWriter guards(out + "/guards.tsv",
                       {"check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"});
    guards.row({"setup", formatNumber(setupGuard_.first), formatNumber(setupGuard_.noise),
                formatNumber(setupGuard_.prediction), formatNumber(setupGuard_.guard)});
    guards.row({"hold", formatNumber(holdGuard_.first), formatNumber(holdGuard_.noise),
                formatNumber(holdGuard_.prediction), formatNumber(holdGuard_.guard)});

    // changes.txt last, so a pass folder with a change list is complete
    moves.close();
    predict.close();
    writeCandidates(out + "/candidates.tsv", rows);
    guards.close();
    writeChangeList(out + "/changes.txt", list);
}

int Planner::run() {
    auto begin = std::chrono::steady_clock::now();
    std::string snapshot = folder_ + "/snap/" + std::to_string(pass_);
    readPrevious();
    std::set<std::string> removed;
    for (const Change& change : previous_.changes) {
        if (change.kind == MoveKind::Remove) {
            removed.insert(change.instance);
        }
    }
    state_ = std::make_unique<RunState>(folder_, snapshot, removed);
    int maxPasses = static_cast<int>(state_->settings["max_passes"]);
    if (pass_ >= maxPasses) {
        fail("pass " + std::to_string(pass_) + " is beyond max_passes " +
             std::to_string(maxPasses));
    }
    state_->checkChanges(previous_);
    state_->indexRemovals(previous_);
    state_->engine->bareEarlySide(state_->mergedNets());
    for (auto& [name, move] : moves_) {
        double after = move.kind == MoveKind::Remove ? 0.0 : state_->leakage(move.newMaster);
        move.saved = state_->leakage(move.oldMaster) - after;
    }
    state_->setStartSlacks();
    workOutGuards();

    // Moves the timer has already timed carry no model error, so they answer to the noise alone
    double setupNoise = std::isnan(setupGuard_.noise) ? 0.0 : setupGuard_.noise;
    double holdNoise = std::isnan(holdGuard_.noise) ? 0.0 : holdGuard_.noise;
    state_->engine->setLimits({std::max(setupGuard_.first, setupNoise),
                               std::max(holdGuard_.first, holdNoise)});
    state_->engine->setElectricalGuard(state_->settings["electrical_guard_pct"] / 100.0);
    undoElectrical();
    undoMispredicted();
    undoForGuards();

    state_->engine->setLimits({setupGuard_.guard, holdGuard_.guard});
    choose();
    write();
    if (previous_.checksum == "-") {
        std::cerr << "recoup-engine: warning: no start.txt, the change list has no start checksum\n";
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::cerr << "recoup-engine: pass " << pass_ << ": " << moves_.size()
              << " changes in the list, Liberty " << formatNumber(state_->libraries->readSeconds(), 1)
              << " s, total " << formatNumber(seconds, 1) << " s\n";
    return 0;
}

}  // namespace

int runPlan(const std::string& runFolder, int pass) {
    Planner planner(runFolder, pass);
    return planner.run();
}

}  // namespace recoup
