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

// Slew change at a load pin below which its cell is not evaluated again (ps)
constexpr double kSlewStep = 0.05;

// Table value below which the timer's delay is not compared with it (ps)
constexpr double kRatioFloor = 1.0;

// Scale of a table difference: the timer's delay over the table's at the same point. It
// carries the scene's derate and the timer's effective load. A ratio far from 1 means the
// two figures do not describe the same arc, and the difference is then taken as it is.
double timerRatio(double timer, double table) {
    if (!std::isfinite(timer) || !std::isfinite(table) || table < kRatioFloor) {
        return 1.0;
    }
    double ratio = timer / table;
    return ratio < 0.5 || ratio > 2.0 ? 1.0 : ratio;
}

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
    : design(designIn), scenes(scenesIn), libraries_(libraries) {
    for (const Instance& instance : design.instances) {
        referenceMaster_.push_back(instance.master);
    }
}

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

const LibCell* Engine::referenceCell(const Scene& scene, int instance) const {
    if (static_cast<size_t>(instance) < referenceMaster_.size()) {
        return cell(scene, referenceMaster_[instance]);
    }
    return cell(scene, design.instances[instance].master);
}

void Engine::schedule(Scene& scene, SceneChange& change, int driver) {
    if (driver >= 0) {
        change.work.insert({scene.level[driver], driver});
    }
}

void Engine::scheduleNet(Scene& scene, SceneChange& change, int net) {
    if (net >= 0) {
        schedule(scene, change, design.nets[net].driver);
    }
}

// Drivers are taken in level order, so a cell is evaluated once after all its inputs moved.
void Engine::settleSlews(Scene& scene, SceneChange& change) {
    while (!change.work.empty()) {
        int driver = change.work.begin()->second;
        change.work.erase(change.work.begin());
        refreshDriver(scene, change, driver);
    }
}

// A cell output: every arc into it is the timer's delay plus the table difference between
// the reference point (the timer's master, input slew and load) and the present one, scaled
// to the timer. The late and the early delay each have their own scale.
void Engine::refreshDriver(Scene& scene, SceneChange& change, int driver) {
    const Pin& pin = design.pins[driver];

    // The driver of a clock net keeps its delays and slew. Capture edges on the same tree
    // are not moved by the graph, so moving a launch alone would show slack that the timer
    // never sees.
    if (pin.net >= 0 && design.nets[pin.net].clock) {
        return;
    }

    if (pin.instance >= 0 && !design.instances[pin.instance].removed) {
        const LibCell* now = cell(scene, design.instances[pin.instance].master);
        const LibCell* then = referenceCell(scene, pin.instance);
        double load = pin.net >= 0 ? scene.loads[pin.net].totalCap : 0.0;
        double referenceLoad = pin.net >= 0 ? scene.referenceCap[pin.net] : 0.0;
        double earlyLoad = load;
        if (pin.net >= 0 && design.nets[pin.net].bareEarly) {
            earlyLoad = std::max(0.0, load - design.nets[pin.net].wire[scene.wireIndex()]);
        }
        std::array<double, 2> slewNow = {-kInfinity, -kInfinity};
        std::array<double, 2> slewThen = {-kInfinity, -kInfinity};
        for (int index : scene.fanin[driver]) {
            const Arc& arc = scene.arcs[index];
            if (!arc.cell) {
                continue;
            }
            const std::string& from = design.pins[arc.from].libPin;
            std::array<double, 2> delayBefore, slewBefore, delayAfter, slewAfter;
            if (!arcValues(then, from, pin.libPin, scene.referenceSlew[arc.from], referenceLoad,
                           delayBefore, slewBefore) ||
                !arcValues(now, from, pin.libPin, scene.slew[arc.from], load, delayAfter,
                           slewAfter)) {
                continue;
            }
            std::array<double, 2> earlyAfter = delayAfter;
            if (earlyLoad != load) {
                std::array<double, 2> unused;
                arcValues(now, from, pin.libPin, scene.slew[arc.from], earlyLoad, earlyAfter,
                          unused);
            }
            ArcDelays delays;
            bool moved = false;
            for (int t = 0; t < 2; t++) {
                double difference = delayAfter[t] - delayBefore[t];
                double earlyDifference = earlyAfter[t] - delayBefore[t];
                delays.late[t] = arc.reference[t] +
                                 difference * timerRatio(arc.reference[t], delayBefore[t]);
                delays.early[t] = arc.earlyReference[t] +
                                  earlyDifference *
                                      timerRatio(arc.earlyReference[t], delayBefore[t]);
                moved = moved || std::fabs(delays.late[t] - arc.delay[t]) > 1e-9 ||
                        std::fabs(delays.early[t] - arc.early[t]) > 1e-9;
            }
            if (moved) {
                scene.setDelay(index, delays);
            }
            if (!arc.active) {
                continue;
            }
            for (int t = 0; t < 2; t++) {
                slewThen[t] = std::max(slewThen[t], slewBefore[t]);
                slewNow[t] = std::max(slewNow[t], slewAfter[t]);
            }
        }
        std::array<double, 2> value = scene.slew[driver];
        for (int t = 0; t < 2; t++) {
            if (std::isfinite(slewThen[t]) && std::isfinite(slewNow[t])) {
                value[t] = scene.referenceSlew[driver][t] + slewNow[t] - slewThen[t];
            }
        }
        if (std::fabs(value[0] - scene.slew[driver][0]) > 1e-9 ||
            std::fabs(value[1] - scene.slew[driver][1]) > 1e-9) {
            changeSlew(scene, change, driver, value);
        }
    }
    if (pin.net < 0) {
        return;
    }
    for (int load : design.nets[pin.net].loads) {
        refreshLoad(scene, change, load, scene.loadSlew(driver, load));
    }
}

// Small slew changes are dropped here, which bounds how far one move reaches. The next
// refresh of the pin works from the reference again, so nothing accumulates.
void Engine::refreshLoad(Scene& scene, SceneChange& change, int pin,
                         const std::array<double, 2>& value) {
    if (std::fabs(value[0] - scene.slew[pin][0]) < kSlewStep &&
        std::fabs(value[1] - scene.slew[pin][1]) < kSlewStep) {
        return;
    }
    changeSlew(scene, change, pin, value);
    for (int index : scene.fanout[pin]) {
        if (scene.arcs[index].cell) {
            schedule(scene, change, scene.arcs[index].to);
        }
    }
    refreshShifts(scene, change, pin);
}

// Constraints of a register pin, from the reference master and slews to the present ones
void Engine::refreshShifts(Scene& scene, SceneChange& change, int pin) {
    int instanceIndex = design.pins[pin].instance;
    if (instanceIndex < 0) {
        return;
    }
    const LibCell* now = cell(scene, design.instances[instanceIndex].master);
    const LibCell* then = referenceCell(scene, instanceIndex);
    for (int endpointIndex : scene.endpointsAt[pin]) {
        Endpoint& endpoint = scene.endpoints[endpointIndex];
        if (constraintKind(endpoint.check) == TimingKind::Other) {
            continue;
        }
        std::array<double, 2> shift;
        for (int t = 0; t < 2; t++) {
            double before = constraintValue(scene, then, instanceIndex, endpoint, t, true);
            double after = constraintValue(scene, now, instanceIndex, endpoint, t, false);
            shift[t] = endpoint.setupLike ? before - after : after - before;
        }
        scene.setShift(endpointIndex, shift[0], shift[1]);
        change.shifted.push_back(endpointIndex);
    }
}

// Setup (or hold, recovery, removal) value of the constraint at an endpoint's data pin
double Engine::constraintValue(const Scene& scene, const LibCell* libCell, int instance,
                               const Endpoint& endpoint, int transition, bool reference) const {
    if (!libCell) {
        return 0.0;
    }
    const LibPin* pin = libCell->pin(design.pins[endpoint.pin].libPin);
    if (!pin) {
        return 0.0;
    }
    const auto& slews = reference ? scene.referenceSlew : scene.slew;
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
            clockSlew = slews[clockPin][group.fallingEdge ? 1 : 0];
        }
        double value = table.lookup(slews[endpoint.pin][transition], clockSlew);
        worst = std::max(worst, value);
    }
    return std::isfinite(worst) ? worst : 0.0;
}

// Caps and work for a new master; the design's master is set by the caller before settling.
void Engine::applyMaster(Scene& scene, SceneChange& change, int instanceIndex,
                         const LibCell* oldCell, const LibCell* newCell) {
    const Instance& instance = design.instances[instanceIndex];
    for (int pin : instance.pins) {
        const Pin& target = design.pins[pin];
        if (target.net < 0) {
            continue;
        }
        change.constrained.push_back(pin);
        if (target.output) {
            change.newDriver[pin] = newCell;
            change.oldDriver[pin] = oldCell;
            schedule(scene, change, pin);
            continue;
        }
        double delta = libCap(newCell, target.libPin) - libCap(oldCell, target.libPin);
        if (std::fabs(delta) < 1e-12) {
            continue;
        }
        changeCap(scene, change, target.net, scene.loads[target.net].totalCap + delta);
        scheduleNet(scene, change, target.net);
    }
}

// Settles slews after the netlist edit, then arrivals.
void Engine::finish(Scene& scene, SceneChange& change, std::vector<int>& reached) {
    settleSlews(scene, change);
    for (int pin : change.constrained) {
        refreshShifts(scene, change, pin);
    }
    scene.propagate(reached);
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

// The two extracted trees are joined at the buffer's input node, as the check pass joins
// them. Every load of the buffer's net then hangs behind the first wire, whose resistance
// drives that net's whole capacitance, and the buffer's own delay drops out.
void Engine::applyRemoval(Scene& scene, SceneChange& change, int instanceIndex) {
    auto [input, output] = bufferPins(instanceIndex);
    int inNet = design.pins[input].net;
    int outNet = design.pins[output].net;
    int driver = design.nets[inNet].driver;
    const LibCell* bufferCell = cell(scene, design.instances[instanceIndex].master);

    // the driver sees both nets
    double capIn = scene.loads[inNet].totalCap;
    double added = scene.loads[outNet].totalCap - libCap(bufferCell, design.pins[input].libPin);
    changeCap(scene, change, inNet, capIn + added);
    schedule(scene, change, driver);
    change.fanoutBefore[inNet] = design.nets[inNet].fanout;

    ArcDelays firstWire;
    double firstResistance = std::nan("");
    for (int index : scene.fanin[input]) {
        const Arc& arc = scene.arcs[index];
        if (arc.active && arc.from == driver) {
            firstWire = scene.delays(index);
            firstResistance = arc.resistance;
            scene.setActive(index, false);
        }
    }
    if (std::isnan(firstResistance)) {
        firstResistance = readBackResistance(design.nets[inNet].wire[scene.wireIndex()], capIn,
                                             firstWire);
    }
    double step = std::max(0.0, firstResistance * added);
    for (int index : scene.fanout[input]) {
        if (scene.arcs[index].active) {
            scene.setActive(index, false);
        }
    }

    // Late delays take the step as an upper bound. The loads already on the net share only
    // part of the path to the buffer's input, so their step goes through the shorter of the
    // two paths. Early delays take no wire at all: the reroute builds the merged net afresh,
    // and the joined trees still run out to the buffer's old place, which for a chain of hold
    // buffers is most of their length.
    for (int load : design.nets[inNet].loads) {
        if (load == input) {
            continue;
        }
        for (int index : scene.fanin[load]) {
            const Arc& arc = scene.arcs[index];
            if (!arc.active || arc.cell || arc.from != driver) {
                continue;
            }
            double shared = std::isnan(arc.resistance) ? firstResistance
                                                      : std::min(arc.resistance, firstResistance);
            ArcDelays delays = scene.delays(index);
            for (int t = 0; t < 2; t++) {
                delays.late[t] += std::max(0.0, shared * added);
                delays.early[t] = 0.0;
            }
            scene.setDelay(index, delays);
            setWireTerm(scene, load, delays);
        }
    }

    // moved loads: both wires in series and the step between them, late side only
    for (int load : design.nets[outNet].loads) {
        ArcDelays merged = firstWire;
        double resistance = firstResistance;
        for (int index : scene.fanin[load]) {
            const Arc& arc = scene.arcs[index];
            if (arc.active && arc.from == output) {
                for (int t = 0; t < 2; t++) {
                    merged.late[t] += arc.delay[t];
                    merged.early[t] += arc.early[t];
                }
                resistance += arc.resistance;
                scene.setActive(index, false);
            }
        }
        for (int t = 0; t < 2; t++) {
            merged.late[t] += step;
            merged.early[t] = 0.0;
        }
        scene.addArc(driver, load, merged, false, resistance);
        setWireTerm(scene, load, merged);
    }
}

// Without an extracted resistance the first wire is read as a uniform line ending in its
// pins, whose delay is R times half the wire plus the pins.
double Engine::readBackResistance(double wireCap, double totalCap, const ArcDelays& wire) {
    double lumped = 0.5 * wireCap + std::max(0.0, totalCap - wireCap);
    double delay = std::max(wire.late[0], wire.late[1]);
    if (!std::isfinite(delay) || lumped <= kEpsilon) {
        return 0.0;
    }
    return std::max(0.0, delay / lumped);
}

void Engine::setWireTerm(Scene& scene, int load, const ArcDelays& wire) {
    std::array<double, 2> term;
    for (int t = 0; t < 2; t++) {
        double delay = std::isfinite(wire.late[t]) ? std::max(0.0, wire.late[t]) : 0.0;
        term[t] = scene.slewFactorOf(load, t) * delay;
    }
    scene.setWireSlew(load, term[0], term[1]);
}

// Nets that the timer saw merged, on the joined trees of a check pass, get the early side
// that applyRemoval gives its own merges.
void Engine::bareEarlySide(const std::vector<int>& nets) {
    for (int net : nets) {
        design.nets[net].bareEarly = true;
    }
    for (Scene& scene : scenes) {
        SceneChange change;
        for (int net : nets) {
            int driver = design.nets[net].driver;
            if (driver < 0) {
                continue;
            }
            for (int load : design.nets[net].loads) {
                for (int index : scene.fanin[load]) {
                    const Arc& arc = scene.arcs[index];
                    if (!arc.active || arc.cell || arc.from != driver) {
                        continue;
                    }
                    ArcDelays delays = scene.delays(index);
                    delays.early = {0.0, 0.0};
                    scene.setDelay(index, delays);
                }
            }
            schedule(scene, change, driver);
        }
        std::vector<int> reached;
        finish(scene, change, reached);
        for (int index : reached) {
            Endpoint& endpoint = scene.endpoints[index];
            endpoint.current = currentSlack(scene, endpoint);
        }
        scene.commit();
    }
}

std::pair<int, int> Engine::bufferPins(int instanceIndex) const {
    int input = -1;
    int output = -1;
    for (int pin : design.instances[instanceIndex].pins) {
        (design.pins[pin].output ? output : input) = pin;
    }
    return {input, output};
}

void Engine::removeConnectivity(int instanceIndex) {
    Instance& instance = design.instances[instanceIndex];
    auto [input, output] = bufferPins(instanceIndex);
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
    in.rerouted = true;
    in.bareEarly = true;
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
        double borrow = scene.borrowNow(endpoint);
        if (borrow < 0.0) {
            // D now arrives before the latch opens
            return endpoint.slack - borrow;
        }
        return endpoint.slack - std::max(0.0, borrow - latch.maxBorrow);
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
        bool rerouted = design.nets[net].rerouted;
        int driver = design.nets[net].driver;
        const LibPin* oldPin = nullptr;
        const LibPin* newPin = nullptr;
        driverPins(change, driver, oldPin, newPin);
        auto capBefore = change.capBefore.find(net);
        double before = capBefore != change.capBefore.end() ? capBefore->second : load.totalCap;
        double capLimit = limitOf(scene, net, Limit::Cap);
        double limitAfter = newLimit(capLimit, oldPin ? oldPin->maxCapacitance : -1.0,
                                     newPin ? newPin->maxCapacitance : -1.0);
        double start = scene.startCap[net];
        if (worse(before, allowance(capLimit, start, rerouted), load.totalCap,
                  allowance(limitAfter, start, rerouted))) {
            return refuse("cap", design.nets[net].name);
        }
        auto fanoutBefore = change.fanoutBefore.find(net);
        int fanout = design.nets[net].fanout;
        int fanoutOld = fanoutBefore != change.fanoutBefore.end() ? fanoutBefore->second : fanout;
        double fanoutLimit = limitOf(scene, net, Limit::Fanout);
        double fanoutLimitAfter = newLimit(fanoutLimit, oldPin ? oldPin->maxFanout : -1.0,
                                           newPin ? newPin->maxFanout : -1.0);
        double startFanout = design.nets[net].startFanout;
        if (worse(fanoutOld, allowance(fanoutLimit, startFanout, false), fanout,
                  allowance(fanoutLimitAfter, startFanout, false))) {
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
        bool rerouted = design.nets[net].rerouted;
        double limitBefore = limitOf(scene, net, Limit::Slew);
        double limitAfter = newLimit(limitBefore, oldPin ? oldPin->maxTransition : -1.0,
                                     newPin ? newPin->maxTransition : -1.0);
        auto slewBefore = change.slewBefore.find(pin);
        double value = std::max(scene.slew[pin][0], scene.slew[pin][1]);
        double before = slewBefore != change.slewBefore.end() ? slewBefore->second : value;
        double start = scene.startSlew[pin];
        if (worse(before, allowance(limitBefore, start, rerouted), value,
                  allowance(limitAfter, start, rerouted))) {
            return refuse("slew", design.pins[pin].name);
        }
    }
    return true;
}

// The check pass's own figures against the allowances. A pin that broke the limit at the
// start is held to its start value, and a slew within the model tolerance of its allowance
// is taken as met, since the engine agreed with it that far.
std::string Engine::electricalExcess(const Scene& scene, int net, double slewTolerance,
                                     std::string& where) const {
    const Net& target = design.nets[net];
    const NetLoad& load = scene.loads[net];
    auto beyond = [&](double value, double limit, double start, bool rerouted, int pin,
                      const char* kind) {
        double allowed = allowance(limit, start, rerouted);
        if (allowed <= 0) {
            return false;
        }
        if (pin >= 0 && (scene.startViolation[pin] & Scene::violationBit(kind)) &&
            std::isfinite(start)) {
            allowed = std::max(allowed, start);
        }
        return value > allowed + kEpsilon;
    };
    if (beyond(load.totalCap, limitOf(scene, net, Limit::Cap), scene.startCap[net],
               target.rerouted, target.driver, "cap")) {
        where = target.name;
        return "cap";
    }
    if (beyond(target.fanout, limitOf(scene, net, Limit::Fanout), target.startFanout, false,
               target.driver, "fanout")) {
        where = target.name;
        return "fanout";
    }
    std::vector<int> pins = target.loads;
    if (target.driver >= 0) {
        pins.push_back(target.driver);
    }
    double slewLimit = limitOf(scene, net, Limit::Slew);
    for (int pin : pins) {
        double value = std::max(scene.slew[pin][0], scene.slew[pin][1]) - slewTolerance;
        if (beyond(value, slewLimit, scene.startSlew[pin], target.rerouted, pin, "slew")) {
            where = design.pins[pin].name;
            return "slew";
        }
    }
    return "";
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

// The timer's limit of a net, or where it has none, the one Liberty gives the driver as the
// timer saw it: the pin's own, else its library's default
double Engine::limitOf(const Scene& scene, int net, Limit kind) const {
    const NetLoad& load = scene.loads[net];
    double timer = kind == Limit::Cap ? load.maxCap : kind == Limit::Slew ? load.maxSlew
                                                                          : load.maxFanout;
    int driver = design.nets[net].driver;
    if (timer > 0 || driver < 0 || design.pins[driver].instance < 0) {
        return timer;
    }
    const LibCell* libCell = referenceCell(scene, design.pins[driver].instance);
    const LibPin* pin = libCell ? libCell->pin(design.pins[driver].libPin) : nullptr;
    if (!pin) {
        return timer;
    }
    double own = kind == Limit::Cap ? pin->maxCapacitance : kind == Limit::Slew ? pin->maxTransition
                                                                                : pin->maxFanout;
    if (own > 0) {
        return own;
    }
    for (const Library* library : libraries_.corner(scene.corner).libraries()) {
        if (library->name == libCell->library) {
            return kind == Limit::Cap    ? library->defaultMaxCapacitance
                   : kind == Limit::Slew ? library->defaultMaxTransition
                                         : library->defaultMaxFanout;
        }
    }
    return timer;
}

// What a value may reach: the limit, less the guard where replay routes the net again, since
// the new route can move it. A value that was already above the guarded limit at the start
// may stay there up to the limit.
double Engine::allowance(double limit, double start, bool rerouted) const {
    if (limit <= 0) {
        return -1.0;
    }
    double allowed = rerouted ? limit * (1.0 - electricalGuard_) : limit;
    return std::isfinite(start) ? std::max(allowed, std::min(start, limit)) : allowed;
}

// A move may not take a value beyond its allowance, or further beyond it than it was
bool Engine::worse(double valueBefore, double allowedBefore, double valueAfter,
                   double allowedAfter) {
    if (allowedAfter <= 0 || valueAfter <= allowedAfter + kEpsilon) {
        return false;
    }
    double overBefore = allowedBefore > 0 ? valueBefore - allowedBefore : 0.0;
    return valueAfter - allowedAfter > std::max(0.0, overBefore) + kEpsilon;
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
    for (size_t s = 0; s < scenes.size(); s++) {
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
        if (kind == MoveKind::Size) {
            markRerouted(instanceIndex);
        }
    }
    bool good = true;
    for (size_t s = 0; s < scenes.size() && good; s++) {
        finish(scenes[s], changes[s], reached[s]);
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

// A cell of another footprint moves its pins, so replay routes every net on it again
void Engine::markRerouted(int instanceIndex) {
    for (int pin : design.instances[instanceIndex].pins) {
        int net = design.pins[pin].net;
        if (net < 0 || design.nets[net].rerouted) {
            continue;
        }
        design.nets[net].rerouted = true;
        Design* owner = &design;
        design.journal.push_back([owner, net]() { owner->nets[net].rerouted = false; });
    }
}

void Engine::forceMaster(int instanceIndex, const std::string& newMaster) {
    forceMove(instanceIndex, MoveKind::Swap, newMaster);
}

void Engine::forceMove(int instanceIndex, MoveKind kind, const std::string& newMaster) {
    std::string oldMaster = design.instances[instanceIndex].master;
    std::vector<SceneChange> changes(scenes.size());
    for (size_t s = 0; s < scenes.size(); s++) {
        if (kind == MoveKind::Remove) {
            applyRemoval(scenes[s], changes[s], instanceIndex);
        } else {
            applyMaster(scenes[s], changes[s], instanceIndex, cell(scenes[s], oldMaster),
                        cell(scenes[s], newMaster));
        }
    }
    if (kind == MoveKind::Remove) {
        removeConnectivity(instanceIndex);
    } else {
        design.instances[instanceIndex].master = newMaster;
        if (kind == MoveKind::Size) {
            markRerouted(instanceIndex);
        }
    }
    for (size_t s = 0; s < scenes.size(); s++) {
        Scene& scene = scenes[s];
        std::vector<int> reached;
        finish(scene, changes[s], reached);
        reached.insert(reached.end(), changes[s].shifted.begin(), changes[s].shifted.end());
        for (int index : reached) {
            Endpoint& endpoint = scene.endpoints[index];
            endpoint.current = currentSlack(scene, endpoint);
        }
        scene.commit();
    }
    design.journal.clear();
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
    while (referenceMaster_.size() < design.instances.size()) {
        referenceMaster_.push_back(design.instances[referenceMaster_.size()].master);
    }
    for (Scene& scene : scenes) {
        auto memory = buffer.scenes.find(scene.name);
        bool known = memory != buffer.scenes.end();
        BufferScene figures = known ? memory->second : BufferScene();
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
        if (known) {
            scene.startCap[outputNet] = figures.outputLoad.totalCap;
            scene.startSlew[inputPin] = std::max(figures.inputSlew[0], figures.inputSlew[1]);
            scene.startSlew[outputPin] = std::max(figures.outputSlew[0], figures.outputSlew[1]);
        }

        SceneChange change;
        double before = scene.loads[mergedNet].totalCap;
        double after = std::max(0.0, before - outLoad.totalCap +
                                         libCap(bufferCell, buffer.inputLibPin));
        changeCap(scene, change, mergedNet, after);
        schedule(scene, change, driver);

        // The buffer's arc is referred to the start's delay, slews and load, or to the
        // present ones where the start did not time it.
        ArcDelays cellDelay = figures.cellDelay;
        std::array<double, 2> inputSlew = figures.inputSlew;
        std::array<double, 2> outputSlew = figures.outputSlew;
        double referenceCap = figures.outputLoad.totalCap;
        if (!known) {
            inputSlew = scene.slew[driver];
            referenceCap = outLoad.totalCap;
            arcValues(bufferCell, buffer.inputLibPin, buffer.outputLibPin, inputSlew,
                      outLoad.totalCap, cellDelay.late, outputSlew);
            cellDelay.early = cellDelay.late;
        }
        scene.referenceCap[outputNet] = referenceCap;
        scene.referenceSlew[inputPin] = inputSlew;
        scene.referenceSlew[outputPin] = outputSlew;
        scene.setSlew(inputPin, inputSlew[0], inputSlew[1]);
        scene.setSlew(outputPin, outputSlew[0], outputSlew[1]);
        std::array<double, 2> inputDegrade = {0.0, 0.0};
        if (known) {
            for (int t = 0; t < 2; t++) {
                inputDegrade[t] = figures.inputSlew[t] - figures.driverSlew[t];
            }
        }
        scene.setDegrade(inputPin, inputDegrade[0], inputDegrade[1]);
        ArcDelays inputWire = figures.inputWire;
        if (design.nets[mergedNet].bareEarly) {
            inputWire.early = {0.0, 0.0};
        }
        scene.addArc(driver, inputPin, inputWire);
        scene.addArc(inputPin, outputPin, cellDelay, true);
        for (int load : loads) {
            ArcDelays wire;
            for (int index : scene.fanin[load]) {
                const Arc& arc = scene.arcs[index];
                if (arc.active && arc.from == driver && !arc.cell) {
                    wire = scene.delays(index);
                    scene.setActive(index, false);
                }
            }
            auto wireKnown = figures.outputWire.find(design.pins[load].name);
            if (wireKnown != figures.outputWire.end()) {
                wire = wireKnown->second;
            }
            scene.addArc(outputPin, load, wire);
            std::array<double, 2> degrade = {scene.degrade[load][0] - inputDegrade[0],
                                             scene.degrade[load][1] - inputDegrade[1]};
            auto slew = figures.loadSlew.find(design.pins[load].name);
            if (slew != figures.loadSlew.end()) {
                for (int t = 0; t < 2; t++) {
                    degrade[t] = slew->second[t] - figures.outputSlew[t];
                }
            }
            scene.setDegrade(load, degrade[0], degrade[1]);
            scene.setWireSlew(load, std::nan(""), std::nan(""));
        }
        schedule(scene, change, outputPin);

        std::vector<int> reached;
        finish(scene, change, reached);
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
            // hold slack lost is about the buffer's own early delay
            for (int pin : instance.pins) {
                for (int index : scene.fanin[pin]) {
                    const Arc& arc = scene.arcs[index];
                    if (arc.cell && arc.active) {
                        cost = std::max(cost, std::min(arc.early[0], arc.early[1]));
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
