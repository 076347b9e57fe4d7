#include "common.h"
#include "run.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <dirent.h>
#include <iostream>

namespace recoup {

namespace {

std::string key(const std::string& scene, const std::string& pin, const std::string& check) {
    return scene + "\t" + pin + "\t" + check;
}

bool isSetupCheck(const std::string& check) {
    return check == "setup" || check == "recovery" || check == "clock_gating_setup" ||
           check == "max_delay" || check == "output_setup";
}

// Slack of each scene, pin and check; the worst row where a pin has several clocks
std::map<std::string, double> readPredicted(const std::string& path) {
    std::map<std::string, double> slacks;
    readTable(path, {"scene", "pin", "check", "slack"}, [&](const Row& row) {
        std::string name = key(row.text(0), row.text(1), row.text(2));
        double slack = row.number(3);
        auto found = slacks.find(name);
        slacks[name] = found == slacks.end() ? slack : std::min(found->second, slack);
    });
    return slacks;
}

std::map<std::string, double> readTimerSlacks(const std::string& snapshot) {
    std::vector<std::string> scenes;
    if (DIR* directory = opendir(snapshot.c_str())) {
        while (dirent* entry = readdir(directory)) {
            std::string name = entry->d_name;
            if (name.rfind("scene_", 0) == 0) {
                scenes.push_back(name);
            }
        }
        closedir(directory);
    }
    if (scenes.empty()) {
        fail(snapshot + ": no scene folders");
    }
    std::map<std::string, double> slacks;
    for (const std::string& folder : scenes) {
        std::string scene = folder.substr(6);
        readTable(snapshot + "/" + folder + "/endpoints.tsv",
                  {"pin", "check", "clock", "slack", "required", "arrival"}, [&](const Row& row) {
                      std::string name = key(scene, row.text(0), row.text(1));
                      double slack = row.number(3);
                      auto found = slacks.find(name);
                      slacks[name] =
                          found == slacks.end() ? slack : std::min(found->second, slack);
                  });
    }
    return slacks;
}

struct Sample {
    double error = 0.0;  // predicted minus timer
    std::string where;
};

double percentile(std::vector<double> values, double share) {
    if (values.empty()) {
        return std::nan("");
    }
    std::sort(values.begin(), values.end());
    size_t index = static_cast<size_t>(std::ceil(share * values.size())) - 1;
    return values[std::min(index, values.size() - 1)];
}

void printGroup(const std::string& name, const std::vector<Sample>& samples) {
    if (samples.empty()) {
        return;
    }
    std::vector<double> signedErrors;
    std::vector<double> sizes;
    size_t within = 0;
    const Sample* worst = &samples.front();
    for (const Sample& sample : samples) {
        signedErrors.push_back(sample.error);
        sizes.push_back(std::fabs(sample.error));
        within += std::fabs(sample.error) <= 5.0 ? 1 : 0;
        if (std::fabs(sample.error) > std::fabs(worst->error)) {
            worst = &sample;
        }
    }
    std::cout << name << "\t" << samples.size() << "\t"
              << formatNumber(percentile(signedErrors, 0.5), 1) << "\t"
              << formatNumber(percentile(signedErrors, 0.75), 1) << "\t"
              << formatNumber(percentile(signedErrors, 0.95), 1) << "\t"
              << formatNumber(percentile(sizes, 0.95), 1) << "\t"
              << formatNumber(100.0 * within / samples.size(), 1) << "\t"
              << formatNumber(worst->error, 1) << "\t" << worst->where << "\n";
}

}  // namespace

// Applies a change list with the engine's own model and no limits, for comparing the
// model with a timer that was given the same list.
int runPredict(const std::string& runFolder, int pass, const std::string& changesPath,
               const std::string& outPath) {
    auto begin = std::chrono::steady_clock::now();
    ChangeList previous;
    if (pass > 0) {
        previous = readChangeList(runFolder + "/pass/" + std::to_string(pass - 1) + "/changes.txt");
    }
    ChangeList wanted = readChangeList(changesPath);
    std::set<std::string> removed;
    for (const Change& change : previous.changes) {
        if (change.kind == MoveKind::Remove) {
            removed.insert(change.instance);
        }
    }
    RunState state(runFolder, runFolder + "/snap/" + std::to_string(pass), removed);
    state.checkChanges(previous);
    state.indexRemovals(previous);
    state.engine->bareEarlySide(state.mergedNets());
    state.setStartSlacks();
    Engine& engine = *state.engine;
    Design& design = *state.design;

    // moves the snapshot has and the list drops or changes
    std::map<std::string, const Change*> target;
    for (const Change& change : wanted.changes) {
        target[change.instance] = &change;
    }
    std::set<std::string> kept;
    for (const Change& change : previous.changes) {
        auto found = target.find(change.instance);
        if (found != target.end() && found->second->kind == change.kind &&
            found->second->newMaster == change.newMaster) {
            kept.insert(change.instance);
            continue;
        }
        if (change.kind == MoveKind::Remove) {
            state.restoreBuffer(change.instance);
        } else {
            engine.forceMaster(design.findInstance(change.instance), change.oldMaster);
        }
    }

    // then the list's own moves, in order
    size_t applied = 0;
    for (const Change& change : wanted.changes) {
        if (kept.count(change.instance)) {
            continue;
        }
        int index = design.findInstance(change.instance);
        if (index < 0 || design.instances[index].removed) {
            fail(changesPath + ": instance " + change.instance + " is not in the snapshot");
        }
        if (state.startMasterOf(change.instance) != change.oldMaster) {
            fail(changesPath + ": " + change.instance + " starts as " +
                 state.startMasterOf(change.instance) + ", the list gives " + change.oldMaster);
        }
        if (change.kind == MoveKind::Remove) {
            std::string reason;
            if (!engine.removable(index, reason)) {
                fail(changesPath + ": " + change.instance + " cannot be removed (" + reason + ")");
            }
        } else if (!state.inEveryScene(change.newMaster)) {
            fail(changesPath + ": master " + change.newMaster + " is missing from a corner");
        }
        engine.forceMove(index, change.kind, change.newMaster);
        applied++;
    }

    TableWriter predict(outPath, {"scene", "pin", "check", "slack"});
    for (const Scene& scene : state.scenes) {
        for (const Endpoint& endpoint : scene.endpoints) {
            predict.row({scene.name, design.pins[endpoint.pin].name, endpoint.check,
                         formatNumber(engine.currentSlack(scene, endpoint))});
        }
    }
    predict.close();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::cerr << "recoup-engine: predict: " << applied << " moves applied, "
              << previous.changes.size() - kept.size() << " undone, total "
              << formatNumber(seconds, 1) << " s\n";
    return 0;
}

// Prints predicted minus timer slack over the endpoints both files have.
int runAccuracy(const std::string& predictPath, const std::string& snapshot) {
    std::map<std::string, double> predicted = readPredicted(predictPath);
    std::map<std::string, double> timer = readTimerSlacks(snapshot);
    std::map<std::string, std::vector<Sample>> groups;
    size_t missing = 0;
    for (const auto& [name, slack] : timer) {
        auto found = predicted.find(name);
        if (found == predicted.end()) {
            missing++;
            continue;
        }
        size_t tab = name.find('\t');
        size_t second = name.find('\t', tab + 1);
        std::string scene = name.substr(0, tab);
        std::string check = name.substr(second + 1);
        Sample sample{found->second - slack, name.substr(0, second)};
        std::replace(sample.where.begin(), sample.where.end(), '\t', ' ');
        std::string side = isSetupCheck(check) ? "max" : "min";
        groups["all"].push_back(sample);
        groups[side].push_back(sample);
        groups[scene + " " + side].push_back(sample);
    }
    if (groups.empty()) {
        fail(predictPath + ": no endpoint in common with " + snapshot);
    }
    std::cout << "group\tendpoints\tmedian\tp75\tp95\tp95_abs\twithin_5ps_pct\tworst\tat\n";
    printGroup("all", groups["all"]);
    for (const auto& [name, samples] : groups) {
        if (name != "all") {
            printGroup(name, samples);
        }
    }
    if (missing > 0) {
        std::cout << "missing\t" << missing << " endpoints of the snapshot not predicted\n";
    }
    return missing > 0 ? 1 : 0;
}

}  // namespace recoup
