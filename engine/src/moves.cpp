#include "moves.h"

#include "common.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <thread>

namespace recoup {

namespace {

constexpr double kEpsilon = 1e-6;

TimingKind constraintKind(const std::string& check) {
    if (check == "setup" || check == "clock_gating_setup") {
        return TimingKind::Setup;
    }
    if (check == "hold" || check == "clock_gating_hold") {
        return TimingKind::Hold;
    }
    if (check == "recovery") {
        return TimingKind::Recovery;
    }
    if (check == "removal") {
        return TimingKind::Removal;
    }
    return TimingKind::Other;
}

}  // namespace

// Libraries

LibrarySet::LibrarySet(const std::vector<LibraryFile>& files,
                       const std::set<std::string>& corners) {
    auto start = std::chrono::steady_clock::now();
    std::map<std::string, const Library*> byFile;
    for (const LibraryFile& file : files) {
        if (file.role == Role::Typical) {
            if (!typicalCorner_.empty() && typicalCorner_ != file.corner) {
                fail("libs.tsv: corners " + typicalCorner_ + " and " + file.corner +
                     " both have role typical");
            }
            typicalCorner_ = file.corner;
        }
    }
    if (typicalCorner_.empty()) {
        fail("libs.tsv: no corner of role typical");
    }
    // distinct files, read two at a time
    std::vector<std::string> paths;
    for (const LibraryFile& file : files) {
        if (file.corner != typicalCorner_ && corners.count(file.corner) == 0) {
            continue;
        }
        if (std::find(paths.begin(), paths.end(), file.file) == paths.end()) {
            paths.push_back(file.file);
        }
    }
    libraries_.resize(paths.size());
    std::vector<std::string> errors(paths.size());
    std::atomic<size_t> next{0};
    auto worker = [&]() {
        for (size_t i = next++; i < paths.size(); i = next++) {
            try {
                libraries_[i] = readLiberty(paths[i]);
            } catch (const std::exception& error) {
                errors[i] = error.what();
            }
        }
    };
    std::thread helper(worker);
    worker();
    helper.join();
    for (size_t i = 0; i < paths.size(); i++) {
        if (!errors[i].empty()) {
            fail(errors[i]);
        }
        byFile[paths[i]] = libraries_[i].get();
    }
    for (const LibraryFile& file : files) {
        auto found = byFile.find(file.file);
        if (found != byFile.end()) {
            corners_[file.corner].add(found->second);
        }
    }
    for (const std::string& name : corners) {
        if (corners_.count(name) == 0) {
            fail("libs.tsv: no Liberty file for corner " + name);
        }
    }
    seconds_ = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

const CornerLibraries& LibrarySet::corner(const std::string& name) const {
    auto found = corners_.find(name);
    if (found == corners_.end()) {
        fail("libs.tsv: no Liberty file for corner " + name);
    }
    return found->second;
}

double LibrarySet::leakage(const std::string& master) const {
    const LibCell* cell = typical().cell(master);
    return cell ? cell->leakage : -1.0;
}

// Engine

Engine::Engine(Design& designIn, std::vector<Scene>& scenesIn, const LibrarySet& libraries)
    : design(designIn), scenes(scenesIn), libraries_(libraries) {}

void Engine::setLimits(const Guards& guards) {
    guards_ = guards;
    for (Scene& scene : scenes) {
        for (Endpoint& endpoint : scene.endpoints) {
            double guard = endpoint.setupLike ? guards.setup : guards.hold;
            endpoint.limit = std::min(guard, endpoint.startSlack);
        }
    }
}

const LibCell* Engine::cell(const Scene& scene, const std::string& master) const {
    return libraries_.corner(scene.corner).cell(master);
}

double Engine::libCap(const LibCell* cell, const std::string& pin) const {
    if (!cell) {
        return 0.0;
    }
    const LibPin* found = cell->pin(pin);
    return found ? found->loadCapacitance() : 0.0;
}

bool Engine::arcValues(const LibCell* cell, const std::string& from, const std::string& to,
                       const std::array<double, 2>& inputSlew, double load,
                       std::array<double, 2>& delay, std::array<double, 2>& slew) const {
    if (!cell) {
        return false;
    }
    const LibPin* pin = cell->pin(to);
    if (!pin) {
        return false;
    }
    bool found = false;
    delay = {-kInfinity, -kInfinity};
    slew = {-kInfinity, -kInfinity};
    for (const TimingGroup& group : pin->timing) {
        if (group.kind != TimingKind::Delay || group.relatedPin != from) {
            continue;
        }
        for (int t = 0; t < 2; t++) {
            const Table& delayTable = t == 0 ? group.cellRise : group.cellFall;
            const Table& slewTable = t == 0 ? group.riseTransition : group.fallTransition;
            if (!delayTable.present) {
                continue;
            }
            std::vector<double> slews;
            if (group.risingEdge) {
                slews.push_back(inputSlew[0]);
            } else if (group.fallingEdge) {
                slews.push_back(inputSlew[1]);
            } else if (group.sense == "positive_unate") {
                slews.push_back(inputSlew[t]);
            } else if (group.sense == "negative_unate") {
                slews.push_back(inputSlew[1 - t]);
            } else {
                slews = {inputSlew[0], inputSlew[1]};
            }
            for (double inSlew : slews) {
                delay[t] = std::max(delay[t], delayTable.lookup(inSlew, load));
                if (slewTable.present) {
                    slew[t] = std::max(slew[t], slewTable.lookup(inSlew, load));
                }
                found = true;
            }
        }
    }
    for (int t = 0; t < 2; t++) {
        if (!std::isfinite(delay[t])) {
            delay[t] = 0.0;
        }
        if (!std::isfinite(slew[t])) {
            slew[t] = 0.0;
        }
    }
    return found;
}

void Engine::changeCap(Scene& scene, SceneChange& change, int net, double newCap) {
    if (change.capBefore.count(net) == 0) {
        change.capBefore[net] = scene.loads[net].totalCap;
        change.nets.push_back(net);
    }
    scene.setCap(net, newCap);
}

void Engine::changeSlew(Scene& scene, SceneChange& change, int pin,
                        const std::array<double, 2>& value) {
    if (change.slewBefore.count(pin) == 0) {
        change.slewBefore[pin] = std::max(scene.slew[pin][0], scene.slew[pin][1]);
        change.pins.push_back(pin);
    }
    scene.setSlew(pin, std::max(0.0, value[0]), std::max(0.0, value[1]));
}

// The driver of a net sees a new load: its arcs change by the table difference.
void Engine::updateDriver(Scene& scene, SceneChange& change, int net, double capBefore,
                          double capAfter) {
    int driver = design.nets[net].driver;
    if (driver < 0 || design.pins[driver].instance < 0) {
        return;
    }
    const Instance& instance = design.instances[design.pins[driver].instance];
    auto moved = change.newDriver.find(driver);
    const LibCell* driverCell =
        moved != change.newDriver.end() ? moved->second : cell(scene, instance.master);
    std::array<double, 2> slewOld = {-kInfinity, -kInfinity};
    std::array<double, 2> slewNew = {-kInfinity, -kInfinity};
    for (int index : scene.fanin[driver]) {
        const Arc& arc = scene.arcs[index];
        if (!arc.cell) {
            continue;
        }
        std::array<double, 2> delayBefore, slewBefore, delayAfter, slewAfter;
        const std::string& from = design.pins[arc.from].libPin;
        const std::string& to = design.pins[driver].libPin;
        if (!arcValues(driverCell, from, to, scene.slew[arc.from], capBefore, delayBefore,
                       slewBefore) ||
            !arcValues(driverCell, from, to, scene.slew[arc.from], capAfter, delayAfter,
                       slewAfter)) {
            continue;
        }
        scene.setDelay(index, arc.delay[0] + delayAfter[0] - delayBefore[0],
                       arc.delay[1] + delayAfter[1] - delayBefore[1]);
        if (!arc.active) {
            continue;
        }
        for (int t = 0; t < 2; t++) {
            slewOld[t] = std::max(slewOld[t], slewBefore[t]);
            slewNew[t] = std::max(slewNew[t], slewAfter[t]);
        }
    }
    std::array<double, 2> slewChange = {0.0, 0.0};
    for (int t = 0; t < 2; t++) {
        if (std::isfinite(slewOld[t]) && std::isfinite(slewNew[t])) {
            slewChange[t] = slewNew[t] - slewOld[t];
        }
    }
    if (slewChange[0] != 0.0 || slewChange[1] != 0.0) {
        changeSlew(scene, change, driver,
                   {scene.slew[driver][0] + slewChange[0], scene.slew[driver][1] + slewChange[1]});
    }
}

// A load pin sees a new input slew: the arcs of its cell change by the table difference.
void Engine::updateFanout(Scene& scene, SceneChange& change, int pin,
                          const std::array<double, 2>& newSlew) {
    std::array<double, 2> oldSlew = scene.slew[pin];
    changeSlew(scene, change, pin, newSlew);
    int instanceIndex = design.pins[pin].instance;
    if (instanceIndex < 0) {
        return;
    }
    const Instance& instance = design.instances[instanceIndex];
    const LibCell* loadCell = cell(scene, instance.master);
    for (int index : scene.fanout[pin]) {
        const Arc& arc = scene.arcs[index];
        if (!arc.cell) {
            continue;
        }
        int out = arc.to;
        int outNet = design.pins[out].net;
        double load = outNet >= 0 ? scene.loads[outNet].totalCap : 0.0;
        std::array<double, 2> delayBefore, slewBefore, delayAfter, slewAfter;
        const std::string& from = design.pins[pin].libPin;
        const std::string& to = design.pins[out].libPin;
        if (!arcValues(loadCell, from, to, oldSlew, load, delayBefore, slewBefore) ||
            !arcValues(loadCell, from, to, scene.slew[pin], load, delayAfter, slewAfter)) {
            continue;
        }
        scene.setDelay(index, arc.delay[0] + delayAfter[0] - delayBefore[0],
                       arc.delay[1] + delayAfter[1] - delayBefore[1]);
    }

    // a data pin of a register: its constraint moves with the slew
    for (int endpointIndex : scene.endpointsAt[pin]) {
        Endpoint& endpoint = scene.endpoints[endpointIndex];
        if (constraintKind(endpoint.check) == TimingKind::Other) {
            continue;
        }
        std::array<double, 2> shift = endpoint.shift;
        for (int t = 0; t < 2; t++) {
            double before = constraintValue(scene, loadCell, instanceIndex, endpoint, t, oldSlew);
            double after =
                constraintValue(scene, loadCell, instanceIndex, endpoint, t, scene.slew[pin]);
            shift[t] += endpoint.setupLike ? before - after : after - before;
        }
        scene.setShift(endpointIndex, shift[0], shift[1]);
        change.shifted.push_back(endpointIndex);
    }
}

// Setup (or hold, recovery, removal) value of the constraint at an endpoint's data pin
double Engine::constraintValue(const Scene& scene, const LibCell* libCell, int instance,
                               const Endpoint& endpoint, int transition,
                               const std::array<double, 2>& dataSlew) const {
    if (!libCell) {
        return 0.0;
    }
    const LibPin* pin = libCell->pin(design.pins[endpoint.pin].libPin);
    if (!pin) {
        return 0.0;
    }
    TimingKind kind = constraintKind(endpoint.check);
    double worst = -kInfinity;
    for (const TimingGroup& group : pin->timing) {
        if (group.kind != kind) {
            continue;
        }
        const Table& table = transition == 0 ? group.riseConstraint : group.fallConstraint;
        if (!table.present) {
            continue;
        }
        int clockPin = design.pinOf(instance, group.relatedPin);
        double clockSlew = 0.0;
        if (clockPin >= 0) {
            clockSlew = scene.slew[clockPin][group.fallingEdge ? 1 : 0];
        }
        double value = table.lookup(dataSlew[transition], clockSlew);
        worst = std::max(worst, value);
    }
    return std::isfinite(worst) ? worst : 0.0;
}

void Engine::applyMaster(Scene& scene, SceneChange& change, int instanceIndex,
                         const LibCell* oldCell, const LibCell* newCell) {
    const Instance& instance = design.instances[instanceIndex];

    // input pins load their nets differently
    for (int pin : instance.pins) {
        const Pin& target = design.pins[pin];
        if (target.output || target.net < 0) {
            continue;
        }
        double delta = libCap(newCell, target.libPin) - libCap(oldCell, target.libPin);
        if (std::fabs(delta) < 1e-12) {
            continue;
        }
        double before = scene.loads[target.net].totalCap;
        changeCap(scene, change, target.net, before + delta);
        updateDriver(scene, change, target.net, before, before + delta);
    }

    // own arcs, and the output slew they give the fanout
    for (int out : instance.pins) {
        const Pin& outPin = design.pins[out];
        if (!outPin.output) {
            continue;
        }
        change.newDriver[out] = newCell;
        change.oldDriver[out] = oldCell;
        double load = outPin.net >= 0 ? scene.loads[outPin.net].totalCap : 0.0;
        std::array<double, 2> slewOld = {-kInfinity, -kInfinity};
        std::array<double, 2> slewNew = {-kInfinity, -kInfinity};
        for (int index : scene.fanin[out]) {
            const Arc& arc = scene.arcs[index];
            if (!arc.cell) {
                continue;
            }
            const std::string& from = design.pins[arc.from].libPin;
            std::array<double, 2> delayBefore, slewBefore, delayAfter, slewAfter;
            if (!arcValues(oldCell, from, outPin.libPin, scene.slew[arc.from], load, delayBefore,
                           slewBefore) ||
                !arcValues(newCell, from, outPin.libPin, scene.slew[arc.from], load, delayAfter,
                           slewAfter)) {
                continue;
            }
            scene.setDelay(index, arc.delay[0] + delayAfter[0] - delayBefore[0],
                           arc.delay[1] + delayAfter[1] - delayBefore[1]);
            if (!arc.active) {
                continue;
            }
            for (int t = 0; t < 2; t++) {
                slewOld[t] = std::max(slewOld[t], slewBefore[t]);
                slewNew[t] = std::max(slewNew[t], slewAfter[t]);
            }
        }
        std::array<double, 2> slewChange = {0.0, 0.0};
        for (int t = 0; t < 2; t++) {
            if (std::isfinite(slewOld[t]) && std::isfinite(slewNew[t])) {
                slewChange[t] = slewNew[t] - slewOld[t];
            }
        }
        if (slewChange[0] == 0.0 && slewChange[1] == 0.0) {
            continue;
        }
        changeSlew(scene, change, out,
                   {scene.slew[out][0] + slewChange[0], scene.slew[out][1] + slewChange[1]});
        if (outPin.net < 0) {
            continue;
        }
        for (int load : design.nets[outPin.net].loads) {
            updateFanout(scene, change, load,
                         {scene.slew[load][0] + slewChange[0], scene.slew[load][1] + slewChange[1]});
        }
    }

    // the register's own constraints
    for (int pin : instance.pins) {
        for (int endpointIndex : scene.endpointsAt[pin]) {
            Endpoint& endpoint = scene.endpoints[endpointIndex];
            if (constraintKind(endpoint.check) == TimingKind::Other) {
                continue;
            }
            std::array<double, 2> shift = endpoint.shift;
            for (int t = 0; t < 2; t++) {
                double before = constraintValue(scene, oldCell, instanceIndex, endpoint, t,
                                                scene.slew[pin]);
                double after = constraintValue(scene, newCell, instanceIndex, endpoint, t,
                                               scene.slew[pin]);
                shift[t] += endpoint.setupLike ? before - after : after - before;
            }
            scene.setShift(endpointIndex, shift[0], shift[1]);
            change.shifted.push_back(endpointIndex);
        }
    }
}

bool Engine::removable(int instanceIndex, std::string& reason) const {
    const Instance& instance = design.instances[instanceIndex];
    int input = -1;
    int output = -1;
    for (int pin : instance.pins) {
        if (design.pins[pin].output) {
            output = output < 0 ? pin : -2;
        } else {
            input = input < 0 ? pin : -2;
        }
    }
    if (input < 0 || output < 0) {
        reason = "not_removable";
        return false;
    }
    int inNet = design.pins[input].net;
    int outNet = design.pins[output].net;
    if (inNet < 0 || outNet < 0 || inNet == outNet) {
        reason = "not_removable";
        return false;
    }
    int driver = design.nets[inNet].driver;
    if (driver < 0) {
        reason = "not_removable";
        return false;
    }
    if (design.pins[driver].instance < 0) {
        reason = "port_buffer";
        return false;
    }
    for (int load : design.nets[outNet].loads) {
        if (design.pins[load].instance < 0) {
            reason = "port_buffer";
            return false;
        }
    }
    if (design.nets[outNet].driver != output) {
        reason = "not_removable";
        return false;
    }
    return true;
}

void Engine::applyRemoval(Scene& scene, SceneChange& change, int instanceIndex) {
    const Instance& instance = design.instances[instanceIndex];
    int input = -1;
    int output = -1;
    for (int pin : instance.pins) {
        (design.pins[pin].output ? output : input) = pin;
    }
    int inNet = design.pins[input].net;
    int outNet = design.pins[output].net;
    int driver = design.nets[inNet].driver;
    const LibCell* bufferCell = cell(scene, instance.master);

    // the driver sees both nets
    double capIn = scene.loads[inNet].totalCap;
    double capOut = scene.loads[outNet].totalCap;
    double capAfter = capIn - libCap(bufferCell, design.pins[input].libPin) + capOut;
    changeCap(scene, change, inNet, capAfter);
    std::array<double, 2> driverSlew = scene.slew[driver];
    updateDriver(scene, change, inNet, capIn, capAfter);
    std::array<double, 2> driverSlewChange = {scene.slew[driver][0] - driverSlew[0],
                                              scene.slew[driver][1] - driverSlew[1]};
    change.fanoutBefore[inNet] = design.nets[inNet].fanout;

    // wire delays in series, the buffer's own delay drops out
    std::array<double, 2> firstWire = {0.0, 0.0};
    for (int index : scene.fanin[input]) {
        const Arc& arc = scene.arcs[index];
        if (arc.active && arc.from == driver) {
            firstWire = {arc.delay[0], arc.delay[1]};
            scene.setActive(index, false);
        }
    }
    for (int index : scene.fanout[input]) {
        if (scene.arcs[index].active) {
            scene.setActive(index, false);
        }
    }
    std::array<double, 2> inputSlew = scene.slew[input];
    std::array<double, 2> outputSlew = scene.slew[output];
    for (int load : design.nets[outNet].loads) {
        std::array<double, 2> secondWire = {0.0, 0.0};
        for (int index : scene.fanin[load]) {
            const Arc& arc = scene.arcs[index];
            if (arc.active && arc.from == output) {
                secondWire = {arc.delay[0], arc.delay[1]};
                scene.setActive(index, false);
            }
        }
        scene.addArc(driver, load, firstWire[0] + secondWire[0], firstWire[1] + secondWire[1]);
        std::array<double, 2> newSlew;
        for (int t = 0; t < 2; t++) {
            newSlew[t] = scene.slew[load][t] + inputSlew[t] + driverSlewChange[t] - outputSlew[t];
        }
        updateFanout(scene, change, load, newSlew);
    }
}

void Engine::removeConnectivity(int instanceIndex) {
    Instance& instance = design.instances[instanceIndex];
    int input = -1;
    int output = -1;
    for (int pin : instance.pins) {
        (design.pins[pin].output ? output : input) = pin;
    }
    int inNet = design.pins[input].net;
    int outNet = design.pins[output].net;
    Net savedIn = design.nets[inNet];
    Net savedOut = design.nets[outNet];
    std::vector<int> moved = design.nets[outNet].loads;

    Net& in = design.nets[inNet];
    Net& out = design.nets[outNet];
    in.loads.erase(std::remove(in.loads.begin(), in.loads.end(), input), in.loads.end());
    for (int load : moved) {
        in.loads.push_back(load);
        design.pins[load].net = inNet;
    }
    in.wire[0] += out.wire[0];
    in.wire[1] += out.wire[1];
    in.fanout += out.fanout - 1;
    in.dontTouch = in.dontTouch || out.dontTouch;
    out.loads.clear();
    out.fanout = 0;
    instance.removed = true;

    Design* owner = &design;
    design.journal.push_back([owner, inNet, outNet, savedIn, savedOut, moved, instanceIndex]() {
        owner->nets[inNet] = savedIn;
        owner->nets[outNet] = savedOut;
        for (int load : moved) {
            owner->pins[load].net = outNet;
        }
        owner->instances[instanceIndex].removed = false;
    });
}

bool Engine::meetsLimit(const Scene& scene, const Endpoint& endpoint, double slack) const {
    if (endpoint.latch >= 0) {
        const Latch& latch = scene.latches[endpoint.latch];
        double borrow = scene.borrowNow(endpoint);
        double allowed = std::max(latch.borrow, latch.maxBorrow - guards_.setup);
        return borrow <= allowed + kEpsilon;
    }
    return slack >= endpoint.limit - kEpsilon;
}

double Engine::currentSlack(const Scene& scene, const Endpoint& endpoint) const {
    if (endpoint.latch >= 0) {
        const Latch& latch = scene.latches[endpoint.latch];
        double over = scene.borrowNow(endpoint) - latch.maxBorrow;
        return endpoint.slack - std::max(0.0, over);
    }
    return scene.endpointSlack(endpoint);
}

bool Engine::checkScene(Scene& scene, SceneChange& change, std::vector<int>& reached,
                        Verdict& verdict) {
    reached.insert(reached.end(), change.shifted.begin(), change.shifted.end());
    std::sort(reached.begin(), reached.end());
    reached.erase(std::unique(reached.begin(), reached.end()), reached.end());

    bool good = true;
    for (int index : reached) {
        const Endpoint& endpoint = scene.endpoints[index];
        double slack = currentSlack(scene, endpoint);
        double used = endpoint.current - slack;
        verdict.slackUsed = std::max(verdict.slackUsed, used);
        bool fine = meetsLimit(scene, endpoint, slack) || slack >= endpoint.current - kEpsilon;
        if (!fine && good) {
            good = false;
            verdict.reason = endpoint.setupLike ? "setup" : "hold";
            verdict.endpoint = design.pins[endpoint.pin].name;
            verdict.scene = scene.name;
        }
    }
    if (!good) {
        return false;
    }

    // electrical limits: a new violation, or an old one made worse
    std::set<int> nets(change.nets.begin(), change.nets.end());
    std::set<int> pins(change.pins.begin(), change.pins.end());
    for (const auto& [pin, newCell] : change.newDriver) {
        pins.insert(pin);
        if (design.pins[pin].net >= 0) {
            nets.insert(design.pins[pin].net);
        }
    }
    auto refuse = [&](const char* reason, const std::string& where) {
        verdict.reason = reason;
        verdict.endpoint = where;
        verdict.scene = scene.name;
        return false;
    };
    for (int net : nets) {
        const NetLoad& load = scene.loads[net];
        int driver = design.nets[net].driver;
        const LibPin* oldPin = nullptr;
        const LibPin* newPin = nullptr;
        driverPins(change, driver, oldPin, newPin);
        auto capBefore = change.capBefore.find(net);
        double before = capBefore != change.capBefore.end() ? capBefore->second : load.totalCap;
        double limitBefore = load.maxCap;
        double limitAfter = newLimit(load.maxCap, oldPin ? oldPin->maxCapacitance : -1.0,
                                     newPin ? newPin->maxCapacitance : -1.0);
        if (worse(before, limitBefore, load.totalCap, limitAfter)) {
            return refuse("cap", design.nets[net].name);
        }
        auto fanoutBefore = change.fanoutBefore.find(net);
        int fanout = design.nets[net].fanout;
        int fanoutOld = fanoutBefore != change.fanoutBefore.end() ? fanoutBefore->second : fanout;
        double fanoutLimitAfter = newLimit(load.maxFanout, oldPin ? oldPin->maxFanout : -1.0,
                                           newPin ? newPin->maxFanout : -1.0);
        if (worse(fanoutOld, load.maxFanout, fanout, fanoutLimitAfter)) {
            return refuse("fanout", design.nets[net].name);
        }
    }
    for (int pin : pins) {
        int net = design.pins[pin].net;
        if (net < 0) {
            continue;
        }
        const LibPin* oldPin = nullptr;
        const LibPin* newPin = nullptr;
        if (design.pins[pin].output) {
            driverPins(change, pin, oldPin, newPin);
        }
        double limitBefore = scene.loads[net].maxSlew;
        double limitAfter = newLimit(limitBefore, oldPin ? oldPin->maxTransition : -1.0,
                                     newPin ? newPin->maxTransition : -1.0);
        auto slewBefore = change.slewBefore.find(pin);
        double value = std::max(scene.slew[pin][0], scene.slew[pin][1]);
        double before = slewBefore != change.slewBefore.end() ? slewBefore->second : value;
        if (worse(before, limitBefore, value, limitAfter)) {
            return refuse("slew", design.pins[pin].name);
        }
    }
    return true;
}

void Engine::driverPins(const SceneChange& change, int driver, const LibPin*& oldPin,
                        const LibPin*& newPin) const {
    auto moved = change.newDriver.find(driver);
    if (moved == change.newDriver.end()) {
        return;
    }
    const std::string& name = design.pins[driver].libPin;
    auto old = change.oldDriver.find(driver);
    oldPin = old != change.oldDriver.end() && old->second ? old->second->pin(name) : nullptr;
    newPin = moved->second ? moved->second->pin(name) : nullptr;
}

// The timer's limit holds for the old driver. When it is that master's own Liberty limit,
// the new master's limit replaces it; a tighter constraint from the SDC stays.
double Engine::newLimit(double timerLimit, double oldLibrary, double newLibrary) {
    if (newLibrary <= 0) {
        return timerLimit;
    }
    if (timerLimit <= 0) {
        return newLibrary;
    }
    if (oldLibrary > 0 && std::fabs(timerLimit - oldLibrary) < 1e-6) {
        return newLibrary;
    }
    return std::min(timerLimit, newLibrary);
}

bool Engine::worse(double valueBefore, double limitBefore, double valueAfter, double limitAfter) {
    if (limitAfter <= 0 || valueAfter <= limitAfter + kEpsilon) {
        return false;
    }
    double overBefore = limitBefore > 0 ? valueBefore - limitBefore : 0.0;
    return valueAfter - limitAfter > std::max(0.0, overBefore) + kEpsilon;
}

Verdict Engine::tryMove(int instanceIndex, MoveKind kind, const std::string& newMaster) {
    Verdict verdict;
    size_t designMark = design.journal.size();
    std::vector<size_t> marks;
    std::vector<std::vector<int>> reached(scenes.size());
    std::vector<SceneChange> changes(scenes.size());
    for (Scene& scene : scenes) {
        marks.push_back(scene.mark());
    }

    std::string oldMaster = design.instances[instanceIndex].master;
    bool good = true;
    for (size_t s = 0; s < scenes.size() && good; s++) {
        Scene& scene = scenes[s];
        if (kind == MoveKind::Remove) {
            applyRemoval(scene, changes[s], instanceIndex);
        } else {
            applyMaster(scene, changes[s], instanceIndex, cell(scene, oldMaster),
                        cell(scene, newMaster));
        }
    }
    if (kind == MoveKind::Remove) {
        removeConnectivity(instanceIndex);
    } else {
        design.instances[instanceIndex].master = newMaster;
        Design* owner = &design;
        design.journal.push_back([owner, instanceIndex, oldMaster]() {
            owner->instances[instanceIndex].master = oldMaster;
        });
    }
    for (size_t s = 0; s < scenes.size() && good; s++) {
        scenes[s].propagate(reached[s]);
        good = checkScene(scenes[s], changes[s], reached[s], verdict);
    }

    if (!good) {
        for (size_t s = 0; s < scenes.size(); s++) {
            scenes[s].rollback(marks[s]);
        }
        design.rollback(designMark);
        verdict.accepted = false;
        return verdict;
    }
    for (size_t s = 0; s < scenes.size(); s++) {
        for (int index : reached[s]) {
            Endpoint& endpoint = scenes[s].endpoints[index];
            endpoint.current = currentSlack(scenes[s], endpoint);
        }
        scenes[s].commit();
    }
    design.journal.clear();
    verdict.accepted = true;
    verdict.slackUsed = std::max(0.0, verdict.slackUsed);
    return verdict;
}

void Engine::forceMaster(int instanceIndex, const std::string& newMaster) {
    std::string oldMaster = design.instances[instanceIndex].master;
    for (Scene& scene : scenes) {
        SceneChange change;
        std::vector<int> reached;
        applyMaster(scene, change, instanceIndex, cell(scene, oldMaster), cell(scene, newMaster));
        scene.propagate(reached);
        reached.insert(reached.end(), change.shifted.begin(), change.shifted.end());
        for (int index : reached) {
            Endpoint& endpoint = scene.endpoints[index];
            endpoint.current = currentSlack(scene, endpoint);
        }
        scene.commit();
    }
    design.instances[instanceIndex].master = newMaster;
}

int Engine::restoreBuffer(const RemovedBuffer& buffer, const std::vector<int>& loads) {
    int mergedNet = design.pins[loads.front()].net;
    int driver = design.nets[mergedNet].driver;

    // netlist: the buffer, its pins and its output net
    Instance instance;
    instance.name = buffer.name;
    instance.master = buffer.master;
    instance.status = "PLACED";
    instance.kind = "buffer";
    int instanceIndex = design.addInstance(instance);
    Pin input;
    input.name = buffer.inputPin;
    input.instance = instanceIndex;
    input.libPin = buffer.inputLibPin;
    input.net = mergedNet;
    int inputPin = design.addPin(input);
    Net outNet;
    outNet.name = buffer.outputNet;
    outNet.wire[0] = buffer.outputWire[0];
    outNet.wire[1] = buffer.outputWire[1];
    outNet.fanout = static_cast<int>(loads.size());
    outNet.loads = loads;
    int outputNet = design.findNet(buffer.outputNet);
    if (outputNet < 0) {
        outputNet = design.addNet(outNet);
    } else {
        design.nets[outputNet] = outNet;
    }
    Pin output;
    output.name = buffer.outputPin;
    output.instance = instanceIndex;
    output.libPin = buffer.outputLibPin;
    output.output = true;
    output.net = outputNet;
    int outputPin = design.addPin(output);
    design.nets[outputNet].driver = outputPin;
    Net& merged = design.nets[mergedNet];
    for (int load : loads) {
        merged.loads.erase(std::remove(merged.loads.begin(), merged.loads.end(), load),
                           merged.loads.end());
        design.pins[load].net = outputNet;
    }
    merged.loads.push_back(inputPin);
    merged.fanout = merged.fanout - static_cast<int>(loads.size()) + 1;
    for (int corner = 0; corner < 2; corner++) {
        merged.wire[corner] = std::max(0.0, merged.wire[corner] - buffer.outputWire[corner]);
    }

    // timing on every scene, from the start's figures where it had them
    for (Scene& scene : scenes) {
        auto memory = buffer.scenes.find(scene.name);
        BufferScene figures = memory != buffer.scenes.end() ? memory->second : BufferScene();
        const LibCell* bufferCell = cell(scene, buffer.master);
        scene.addPin();
        scene.addPin();
        while (scene.loads.size() < design.nets.size()) {
            scene.addNet(NetLoad());
        }
        NetLoad outLoad = figures.outputLoad;
        double loadCaps = 0.0;
        for (int load : loads) {
            int instanceOfLoad = design.pins[load].instance;
            if (instanceOfLoad >= 0) {
                loadCaps += libCap(cell(scene, design.instances[instanceOfLoad].master),
                                   design.pins[load].libPin);
            }
        }
        outLoad.totalCap = buffer.outputWire[scene.wireIndex()] + loadCaps;
        outLoad.known = true;
        scene.loads[outputNet] = outLoad;

        SceneChange change;
        double before = scene.loads[mergedNet].totalCap;
        double after = std::max(0.0, before - outLoad.totalCap +
                                         libCap(bufferCell, buffer.inputLibPin));
        changeCap(scene, change, mergedNet, after);
        updateDriver(scene, change, mergedNet, before, after);

        scene.setSlew(inputPin, figures.inputSlew[0], figures.inputSlew[1]);
        scene.setSlew(outputPin, figures.outputSlew[0], figures.outputSlew[1]);
        scene.addArc(driver, inputPin, figures.inputWire[0], figures.inputWire[1]);
        int cellArc = scene.addArc(inputPin, outputPin, figures.cellDelay[0],
                                   figures.cellDelay[1], true);
        if (memory == buffer.scenes.end() && bufferCell) {
            std::array<double, 2> delay, slew;
            if (arcValues(bufferCell, buffer.inputLibPin, buffer.outputLibPin,
                          scene.slew[driver], outLoad.totalCap, delay, slew)) {
                scene.setDelay(cellArc, delay[0], delay[1]);
            }
        }
        for (int load : loads) {
            std::array<double, 2> wire = {0.0, 0.0};
            for (int index : scene.fanin[load]) {
                const Arc& arc = scene.arcs[index];
                if (arc.active && arc.from == driver && !arc.cell) {
                    wire = {arc.delay[0], arc.delay[1]};
                    scene.setActive(index, false);
                }
            }
            auto known = figures.outputWire.find(design.pins[load].name);
            if (known != figures.outputWire.end()) {
                wire = known->second;
            }
            scene.addArc(outputPin, load, wire[0], wire[1]);
            auto slew = figures.loadSlew.find(design.pins[load].name);
            if (slew != figures.loadSlew.end()) {
                updateFanout(scene, change, load, slew->second);
            }
        }

        std::vector<int> reached;
        scene.propagate(reached);
        reached.insert(reached.end(), change.shifted.begin(), change.shifted.end());
        for (int index : reached) {
            Endpoint& endpoint = scene.endpoints[index];
            endpoint.current = currentSlack(scene, endpoint);
        }
        scene.commit();
    }
    design.journal.clear();
    return instanceIndex;
}

double Engine::estimateCost(int instanceIndex, MoveKind kind, const std::string& newMaster) {
    const Instance& instance = design.instances[instanceIndex];
    double cost = 0.0;
    for (Scene& scene : scenes) {
        if (kind == MoveKind::Remove) {
            // hold slack lost is about the buffer's own delay
            for (int pin : instance.pins) {
                for (int index : scene.fanin[pin]) {
                    const Arc& arc = scene.arcs[index];
                    if (arc.cell && arc.active) {
                        cost = std::max(cost, std::min(arc.delay[0], arc.delay[1]));
                    }
                }
            }
            continue;
        }
        const LibCell* oldCell = cell(scene, instance.master);
        const LibCell* newCell = cell(scene, newMaster);
        double worst = 0.0;
        for (int out : instance.pins) {
            const Pin& outPin = design.pins[out];
            if (!outPin.output) {
                continue;
            }
            double load = outPin.net >= 0 ? scene.loads[outPin.net].totalCap : 0.0;
            for (int index : scene.fanin[out]) {
                const Arc& arc = scene.arcs[index];
                if (!arc.cell || !arc.active) {
                    continue;
                }
                std::array<double, 2> delayBefore, slewBefore, delayAfter, slewAfter;
                const std::string& from = design.pins[arc.from].libPin;
                if (!arcValues(oldCell, from, outPin.libPin, scene.slew[arc.from], load,
                               delayBefore, slewBefore) ||
                    !arcValues(newCell, from, outPin.libPin, scene.slew[arc.from], load,
                               delayAfter, slewAfter)) {
                    continue;
                }
                for (int t = 0; t < 2; t++) {
                    worst = std::max(worst, delayAfter[t] - delayBefore[t]);
                }
            }
        }
        cost = std::max(cost, worst);
    }
    return cost;
}

}  // namespace recoup
