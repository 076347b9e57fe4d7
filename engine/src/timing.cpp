#include "timing.h"

#include "common.h"

#include <algorithm>
#include <cmath>
#include <deque>

namespace recoup {

// Connectivity

Design::Design(const Snapshot& snapshot) {
    for (const CellRecord& record : snapshot.cells) {
        Instance instance;
        instance.name = record.name;
        instance.master = record.master;
        instance.status = record.status;
        instance.kind = record.kind;
        instance.dontTouch = record.dontTouch;
        if (!instanceIndex_.emplace(record.name, static_cast<int>(instances.size())).second) {
            fail(snapshot.folder + "/cells.tsv: instance " + record.name + " given twice");
        }
        instances.push_back(std::move(instance));
    }
    for (const NetRecord& record : snapshot.nets) {
        Net net;
        net.name = record.name;
        net.dontTouch = record.dontTouch;
        net.clock = record.clock;
        net.wire[0] = record.wireSlow;
        net.wire[1] = record.wireFast;
        net.fanout = record.fanout;
        net.startFanout = record.fanout;
        if (!netIndex_.emplace(record.name, static_cast<int>(nets.size())).second) {
            fail(snapshot.folder + "/nets.tsv: net " + record.name + " given twice");
        }
        nets.push_back(std::move(net));
    }
    for (const PinRecord& record : snapshot.pins) {
        Pin pin;
        pin.name = record.name;
        pin.libPin = record.libPin;
        pin.output = record.output;
        if (record.instance != "-") {
            pin.instance = findInstance(record.instance);
            if (pin.instance < 0) {
                fail(snapshot.folder + "/pins.tsv: pin " + record.name + " names unknown instance " +
                     record.instance);
            }
        }
        if (record.net != "-") {
            pin.net = findNet(record.net);
            if (pin.net < 0) {
                fail(snapshot.folder + "/pins.tsv: pin " + record.name + " names unknown net " +
                     record.net);
            }
        }
        int index = static_cast<int>(pins.size());
        if (!pinIndex_.emplace(record.name, index).second) {
            fail(snapshot.folder + "/pins.tsv: pin " + record.name + " given twice");
        }
        if (pin.instance >= 0) {
            instances[pin.instance].pins.push_back(index);
        }
        pins.push_back(std::move(pin));
    }
    for (size_t i = 0; i < snapshot.nets.size(); i++) {
        const NetRecord& record = snapshot.nets[i];
        if (record.driver != "-") {
            nets[i].driver = findPin(record.driver);
            if (nets[i].driver < 0) {
                fail(snapshot.folder + "/nets.tsv: net " + record.name + " names unknown driver " +
                     record.driver);
            }
        }
    }
    for (size_t p = 0; p < pins.size(); p++) {
        int net = pins[p].net;
        if (net >= 0 && nets[net].driver != static_cast<int>(p)) {
            nets[net].loads.push_back(static_cast<int>(p));
        }
    }
}

int Design::findInstance(const std::string& name) const {
    auto found = instanceIndex_.find(name);
    return found == instanceIndex_.end() ? -1 : found->second;
}

int Design::findPin(const std::string& name) const {
    auto found = pinIndex_.find(name);
    return found == pinIndex_.end() ? -1 : found->second;
}

int Design::findNet(const std::string& name) const {
    auto found = netIndex_.find(name);
    return found == netIndex_.end() ? -1 : found->second;
}

int Design::pinOf(int instance, const std::string& libPin) const {
    for (int pin : instances[instance].pins) {
        if (pins[pin].libPin == libPin) {
            return pin;
        }
    }
    return -1;
}

int Design::addInstance(const Instance& instance) {
    int index = static_cast<int>(instances.size());
    instanceIndex_[instance.name] = index;
    instances.push_back(instance);
    return index;
}

int Design::addPin(const Pin& pin) {
    int index = static_cast<int>(pins.size());
    pinIndex_[pin.name] = index;
    pins.push_back(pin);
    if (pin.instance >= 0) {
        instances[pin.instance].pins.push_back(index);
    }
    return index;
}

int Design::addNet(const Net& net) {
    int index = static_cast<int>(nets.size());
    netIndex_[net.name] = index;
    nets.push_back(net);
    return index;
}

void Design::rollback(size_t mark) {
    while (journal.size() > mark) {
        journal.back()();
        journal.pop_back();
    }
}

// Scene graph

namespace {

// Arrival mismatch at a fanin below which the timer and the graph are taken to agree (ps)
constexpr double kAlignTolerance = 1.0;

// Wire delay below which a load's own slew factor is not fitted (ps)
constexpr double kFitFloor = 0.5;

// Slew factor of a single-pole wire between 10% and 90% thresholds, used when a scene has
// no wire long enough to fit one
const double kSinglePoleFactor = std::log(9.0);

bool isSetupLike(const std::string& check) {
    return check == "setup" || check == "recovery" || check == "clock_gating_setup" ||
           check == "max_delay" || check == "output_setup";
}

}  // namespace

Scene::Scene(const Design& design, const SceneRecord& record) {
    name = record.name;
    mode = record.mode;
    corner = record.corner;
    role = record.role;
    size_t pinCount = design.pins.size();
    auto pinIndex = [&](const std::string& pin, const char* file) {
        int index = design.findPin(pin);
        if (index < 0) {
            fail(record.folder + "/" + file + ": unknown pin " + pin);
        }
        return index;
    };

    // arcs
    fanin.assign(pinCount, {});
    fanout.assign(pinCount, {});
    for (const ArcRecord& arcRecord : record.arcs) {
        Arc arc;
        arc.from = pinIndex(arcRecord.from, "arcs.tsv");
        arc.to = pinIndex(arcRecord.to, "arcs.tsv");
        arc.cell = arcRecord.cell;
        arc.sense = static_cast<uint8_t>(arcRecord.sense);
        for (int t = 0; t < 2; t++) {
            arc.delay[t] = arcRecord.delay[t];
            arc.early[t] = arcRecord.early[t];
            arc.reference[t] = arc.delay[t];
            arc.earlyReference[t] = arc.early[t];
        }
        arc.resistance = arcRecord.resistance;
        int index = static_cast<int>(arcs.size());
        fanin[arc.to].push_back(index);
        fanout[arc.from].push_back(index);
        arcs.push_back(arc);
    }

    // timer figures
    const double nan = std::nan("");
    slew.assign(pinCount, {0.0, 0.0});
    timer.assign(pinCount, {nan, nan, nan, nan, nan, nan, nan, nan});
    timed.assign(pinCount, false);
    for (const auto& [pinName, figures] : record.timing) {
        int pin = pinIndex(pinName, "timing.tsv");
        timed[pin] = true;
        for (int t = 0; t < 2; t++) {
            slew[pin][t] = std::isnan(figures.slew[t]) ? 0.0 : figures.slew[t];
            timer[pin][0 + t] = figures.arrivalMax[t];
            timer[pin][2 + t] = figures.requiredMax[t];
            timer[pin][4 + t] = figures.arrivalMin[t];
            timer[pin][6 + t] = figures.requiredMin[t];
        }
    }

    // loads
    loads.assign(design.nets.size(), NetLoad());
    for (const auto& [netName, load] : record.loads) {
        int net = design.findNet(netName);
        if (net < 0) {
            fail(record.folder + "/loads.tsv: unknown net " + netName);
        }
        loads[net].totalCap = load.totalCap;
        loads[net].maxCap = load.maxCap;
        loads[net].maxSlew = load.maxSlew;
        loads[net].maxFanout = load.maxFanout;
        loads[net].known = true;
    }

    // endpoints
    endpointsAt.assign(pinCount, {});
    for (const EndpointRecord& endpointRecord : record.endpoints) {
        Endpoint endpoint;
        endpoint.pin = pinIndex(endpointRecord.pin, "endpoints.tsv");
        endpoint.check = endpointRecord.check;
        endpoint.clock = endpointRecord.clock;
        endpoint.setupLike = isSetupLike(endpoint.check);
        endpoint.slack = endpointRecord.slack;
        endpoint.startSlack = endpointRecord.slack;
        endpointsAt[endpoint.pin].push_back(static_cast<int>(endpoints.size()));
        endpoints.push_back(std::move(endpoint));
    }

    // latches: a borrowing latch passes D to Q, any other one starts paths at Q
    for (const LatchRecord& latchRecord : record.latches) {
        Latch latch;
        latch.d = pinIndex(latchRecord.d, "latches.tsv");
        latch.q = pinIndex(latchRecord.q, "latches.tsv");
        latch.instance = design.findInstance(latchRecord.instance);
        if (latch.instance < 0) {
            fail(record.folder + "/latches.tsv: unknown instance " + latchRecord.instance);
        }
        latch.borrow = latchRecord.borrow;
        latch.maxBorrow = latchRecord.maxBorrow;
        int index = static_cast<int>(latches.size());
        bool borrows = latch.borrow > 0.0;
        for (int arc : fanout[latch.d]) {
            if (arcs[arc].to == latch.q && arcs[arc].cell) {
                arcs[arc].active = borrows;
            }
        }
        if (borrows) {
            for (int endpoint : endpointsAt[latch.d]) {
                if (endpoints[endpoint].setupLike) {
                    endpoints[endpoint].latch = index;
                }
            }
        }
        latches.push_back(latch);
    }
    violations = record.violations;
    startViolation.assign(pinCount, 0);
    for (const ViolationRecord& violation : violations) {
        int pin = design.findPin(violation.pin);
        if (pin >= 0) {
            startViolation[pin] |= violationBit(violation.kind);
        }
    }

    // reference point of every difference the engine takes
    referenceSlew = slew;
    referenceCap.assign(loads.size(), 0.0);
    for (size_t n = 0; n < loads.size(); n++) {
        referenceCap[n] = loads[n].totalCap;
    }
    degrade.assign(pinCount, {0.0, 0.0});
    for (const Net& net : design.nets) {
        if (net.driver < 0) {
            continue;
        }
        for (int load : net.loads) {
            for (int t = 0; t < 2; t++) {
                degrade[load][t] = slew[load][t] - slew[net.driver][t];
            }
        }
    }
    wireSlew.assign(pinCount, {nan, nan});
    fitSlewFactors();
    startSlew.assign(pinCount, nan);
    for (size_t p = 0; p < pinCount; p++) {
        if (timed[p]) {
            startSlew[p] = std::max(slew[p][0], slew[p][1]);
        }
    }
    startCap.assign(loads.size(), nan);
    for (size_t n = 0; n < loads.size(); n++) {
        if (loads[n].known) {
            startCap[n] = loads[n].totalCap;
        }
    }

    onClockNet.assign(pinCount, false);
    for (size_t p = 0; p < pinCount; p++) {
        int net = design.pins[p].net;
        onClockNet[p] = net >= 0 && design.nets[net].clock;
    }

    relevel();
    alignToTimer();

    // model arrivals from the start points
    model.assign(pinCount, {-kInfinity, -kInfinity, kInfinity, kInfinity});
    std::vector<int> order(pinCount);
    for (size_t p = 0; p < pinCount; p++) {
        order[p] = static_cast<int>(p);
    }
    std::stable_sort(order.begin(), order.end(),
                     [&](int a, int b) { return level[a] < level[b]; });
    for (int pin : order) {
        recompute(pin);
    }
    base = model;
    queued_.assign(pinCount, false);
    for (Endpoint& endpoint : endpoints) {
        endpoint.current = endpoint.slack;
    }
    recording_ = true;
}

// A wire degrades its driver's slew roughly as a single pole does: the load's slew is the root
// sum of squares of the driver's slew and a term in proportion to the wire delay. Each load
// gets its factor from the timer's own figures, which carry the slew thresholds and the
// derates, and loads on wires too short to tell take the scene's median.
void Scene::fitSlewFactors() {
    const double nan = std::nan("");
    slewFactor.assign(fanin.size(), {nan, nan});
    std::array<std::vector<double>, 2> fitted;
    for (const Arc& arc : arcs) {
        if (arc.cell || !arc.active) {
            continue;
        }
        for (int t = 0; t < 2; t++) {
            double delay = arc.delay[t];
            double driver = slew[arc.from][t];
            double load = slew[arc.to][t];
            if (!std::isfinite(delay) || delay < kFitFloor || load < driver) {
                continue;
            }
            double factor = std::sqrt(load * load - driver * driver) / delay;
            slewFactor[arc.to][t] = factor;
            fitted[t].push_back(factor);
        }
    }
    for (int t = 0; t < 2; t++) {
        std::vector<double>& values = fitted[t];
        if (values.empty()) {
            typicalSlewFactor[t] = kSinglePoleFactor;
            continue;
        }
        auto middle = values.begin() + static_cast<long>(values.size() / 2);
        std::nth_element(values.begin(), middle, values.end());
        typicalSlewFactor[t] = *middle;
    }
}

// The graph alone does not give the timer's arrivals: exceptions, clock and mode choices
// and CRPR make some fanin arcs reach past a pin's arrival and leave others short. Each arc
// gets an offset so that the graph reproduces the timer's arrival at every timed pin, and a
// change upstream then moves the pin from the timer's figure, not from a path the timer
// never counted.
void Scene::alignToTimer() {
    for (size_t pin = 0; pin < fanin.size(); pin++) {
        const std::array<double, 8>& to = timer[pin];
        std::array<double, 4> arrival = {to[0], to[1], to[4], to[5]};
        std::array<double, 4> slack = {to[2] - to[0], to[3] - to[1], to[4] - to[6],
                                       to[5] - to[7]};
        std::array<double, 4> nearest = {kInfinity, kInfinity, -kInfinity, -kInfinity};
        for (int index : fanin[pin]) {
            Arc& arc = arcs[index];
            if (!arc.active) {
                continue;
            }
            const std::array<double, 8>& from = timer[arc.from];
            std::array<int, 4> pick = {0, 1, 4, 5};
            if (arc.sense == 1) {
                pick = {1, 0, 5, 4};
            } else if (arc.sense == 2) {
                pick = {from[0] >= from[1] ? 0 : 1, from[0] >= from[1] ? 0 : 1,
                        from[4] <= from[5] ? 4 : 5, from[4] <= from[5] ? 4 : 5};
            }
            for (int i = 0; i < 4; i++) {
                double reach = from[pick[i]] + (i < 2 ? arc.delay[i] : arc.early[i - 2]);
                double gap = arrival[i] - reach;
                arc.offset[i] = std::nan("");
                if (!std::isfinite(gap)) {
                    continue;
                }
                bool late = i < 2;
                bool beyond = late ? gap < -kAlignTolerance : gap > kAlignTolerance;
                double fromSlack = late ? from[pick[i] + 2] - from[pick[i]]
                                        : from[pick[i]] - from[pick[i] + 2];
                double margin = fromSlack - slack[i];
                // A fanin with more slack than its arrival explains is timed against
                // another required time: another clock, an exception, or less clock
                // reconvergence credit. It moves the pin only once its own slack falls
                // to the pin's. A clock pin has no data slack, so a latch's enable arc
                // keeps its own arrival and still holds Q once the latch stops borrowing.
                bool shortOfSlack = !beyond && !onClockNet[arc.from] && margin > std::fabs(gap);
                if ((beyond || shortOfSlack) && std::isfinite(margin) && margin > 0.0) {
                    gap += late ? -margin : margin;
                }
                arc.offset[i] = gap;
                nearest[i] = late ? std::min(nearest[i], gap) : std::max(nearest[i], gap);
            }
        }
        for (int index : fanin[pin]) {
            Arc& arc = arcs[index];
            for (int i = 0; i < 4; i++) {
                double& offset = arc.offset[i];
                if (std::isnan(offset) || !arc.active) {
                    offset = 0.0;
                } else if (i < 2) {
                    offset = std::min(offset, 0.0) + std::max(nearest[i], 0.0);
                } else {
                    offset = std::max(offset, 0.0) + std::min(nearest[i], 0.0);
                }
            }
        }
    }
}

void Scene::relevel() {
    size_t pinCount = fanin.size();
    level.assign(pinCount, 0);
    std::vector<int> pending(pinCount, 0);
    for (const Arc& arc : arcs) {
        if (arc.active) {
            pending[arc.to]++;
        }
    }
    std::deque<int> ready;
    for (size_t p = 0; p < pinCount; p++) {
        if (pending[p] == 0) {
            ready.push_back(static_cast<int>(p));
        }
    }
    size_t done = 0;
    while (true) {
        while (!ready.empty()) {
            int pin = ready.front();
            ready.pop_front();
            done++;
            for (int index : fanout[pin]) {
                Arc& arc = arcs[index];
                if (!arc.active) {
                    continue;
                }
                level[arc.to] = std::max(level[arc.to], level[pin] + 1);
                if (--pending[arc.to] == 0) {
                    ready.push_back(arc.to);
                }
            }
        }
        if (done == pinCount) {
            break;
        }
        // A loop the timer broke elsewhere: cut it at the lowest pin still waiting.
        for (size_t p = 0; p < pinCount; p++) {
            if (pending[p] > 0) {
                for (int index : fanin[p]) {
                    Arc& arc = arcs[index];
                    if (arc.active && pending[arc.from] > 0) {
                        arc.active = false;
                        pending[p]--;
                    }
                }
                if (pending[p] == 0) {
                    ready.push_back(static_cast<int>(p));
                }
                break;
            }
        }
    }
    int maxLevel = 0;
    for (int value : level) {
        maxLevel = std::max(maxLevel, value);
    }

    // pins waiting for propagation keep their place under the new levels
    std::vector<int> waiting;
    for (auto& bucket : buckets_) {
        for (int pin : bucket) {
            queued_[pin] = false;
            waiting.push_back(pin);
        }
    }
    buckets_.assign(static_cast<size_t>(maxLevel) + 1, {});
    dirty_.clear();
    for (int pin : waiting) {
        touch(pin);
    }
}

bool Scene::recompute(int pin) {
    std::array<double, 4> value = {-kInfinity, -kInfinity, kInfinity, kInfinity};
    bool driven = false;
    for (int index : fanin[pin]) {
        const Arc& arc = arcs[index];
        if (!arc.active) {
            continue;
        }
        driven = true;
        const std::array<double, 4>& from = model[arc.from];
        double maxRise = 0.0;
        double maxFall = 0.0;
        double minRise = 0.0;
        double minFall = 0.0;
        if (arc.sense == 0) {
            maxRise = from[0];
            maxFall = from[1];
            minRise = from[2];
            minFall = from[3];
        } else if (arc.sense == 1) {
            maxRise = from[1];
            maxFall = from[0];
            minRise = from[3];
            minFall = from[2];
        } else {
            maxRise = maxFall = std::max(from[0], from[1]);
            minRise = minFall = std::min(from[2], from[3]);
        }
        value[0] = std::max(value[0], maxRise + arc.delay[0] + arc.offset[0]);
        value[1] = std::max(value[1], maxFall + arc.delay[1] + arc.offset[1]);
        value[2] = std::min(value[2], minRise + arc.early[0] + arc.offset[2]);
        value[3] = std::min(value[3], minFall + arc.early[1] + arc.offset[3]);
    }
    if (!driven) {
        const std::array<double, 8>& figures = timer[pin];
        for (int t = 0; t < 2; t++) {
            value[t] = std::isnan(figures[t]) ? -kInfinity : figures[t];
            value[2 + t] = std::isnan(figures[4 + t]) ? kInfinity : figures[4 + t];
        }
    }
    bool changed = false;
    for (int i = 0; i < 4; i++) {
        double before = model[pin][i];
        double after = value[i];
        if (before == after) {
            continue;
        }
        if (std::isfinite(before) && std::isfinite(after) && std::fabs(before - after) < 1e-9) {
            continue;
        }
        changed = true;
    }
    if (changed) {
        if (recording_) {
            Entry entry{EntryKind::Model, pin, {model[pin][0], model[pin][1], model[pin][2],
                                                model[pin][3]}};
            journal_.push_back(entry);
        }
        model[pin] = value;
    }
    return changed;
}

void Scene::touch(int pin) {
    if (queued_[pin]) {
        return;
    }
    queued_[pin] = true;
    buckets_[level[pin]].push_back(pin);
    dirty_.push_back(level[pin]);
}

void Scene::propagate(std::vector<int>& reachedEndpoints) {
    if (dirty_.empty()) {
        return;
    }
    int low = *std::min_element(dirty_.begin(), dirty_.end());
    dirty_.clear();
    for (size_t current = static_cast<size_t>(low); current < buckets_.size(); current++) {
        std::vector<int>& bucket = buckets_[current];
        for (size_t i = 0; i < bucket.size(); i++) {
            int pin = bucket[i];
            queued_[pin] = false;
            if (!recompute(pin)) {
                continue;
            }
            for (int endpoint : endpointsAt[pin]) {
                reachedEndpoints.push_back(endpoint);
            }
            for (int index : fanout[pin]) {
                if (arcs[index].active) {
                    touch(arcs[index].to);
                }
            }
        }
        bucket.clear();
    }
    dirty_.clear();
}

void Scene::setDelay(int arc, const ArcDelays& delays) {
    Arc& target = arcs[arc];
    journal_.push_back({EntryKind::Delay, arc, {target.delay[0], target.delay[1],
                                               target.early[0], target.early[1]}});
    for (int t = 0; t < 2; t++) {
        target.delay[t] = delays.late[t];
        target.early[t] = delays.early[t];
    }
    touch(target.to);
}

ArcDelays Scene::delays(int arc) const {
    const Arc& source = arcs[arc];
    return {{source.delay[0], source.delay[1]}, {source.early[0], source.early[1]}};
}

void Scene::setActive(int arc, bool active) {
    Arc& target = arcs[arc];
    journal_.push_back({EntryKind::Active, arc, {target.active ? 1.0 : 0.0, 0, 0, 0}});
    target.active = active;
    touch(target.to);
}

int Scene::addArc(int from, int to, const ArcDelays& delays, bool cell, double resistance) {
    Arc arc;
    arc.from = from;
    arc.to = to;
    arc.cell = cell;
    arc.sense = 0;
    arc.resistance = resistance;
    for (int t = 0; t < 2; t++) {
        arc.delay[t] = delays.late[t];
        arc.early[t] = delays.early[t];
        arc.reference[t] = delays.late[t];
        arc.earlyReference[t] = delays.early[t];
    }
    int index = static_cast<int>(arcs.size());
    arcs.push_back(arc);
    fanin[to].push_back(index);
    fanout[from].push_back(index);
    journal_.push_back({EntryKind::Added, index, {0, 0, 0, 0}});
    if (level[from] >= level[to]) {
        raiseLevel(to, level[from] + 1);
    }
    touch(to);
    return index;
}

// Pushes a pin and its fanout to higher levels where a new arc needs it. Levels never
// drop, so they stay valid when the arc is taken out again.
void Scene::raiseLevel(int pin, int minimum) {
    std::vector<std::pair<int, int>> work = {{pin, minimum}};
    size_t steps = 0;
    int highest = 0;
    while (!work.empty()) {
        auto [current, wanted] = work.back();
        work.pop_back();
        if (level[current] >= wanted) {
            continue;
        }
        if (++steps > level.size()) {
            relevel();  // a loop; the full levelization cuts it
            return;
        }
        level[current] = wanted;
        highest = std::max(highest, wanted);
        for (int index : fanout[current]) {
            if (arcs[index].active && level[arcs[index].to] <= wanted) {
                work.push_back({arcs[index].to, wanted + 1});
            }
        }
    }
    if (static_cast<size_t>(highest) >= buckets_.size()) {
        buckets_.resize(static_cast<size_t>(highest) + 1);
    }
}

// A new pin starts unconnected and untimed; its arcs give it arrivals.
void Scene::addPin() {
    fanin.emplace_back();
    fanout.emplace_back();
    level.push_back(0);
    slew.push_back({0.0, 0.0});
    referenceSlew.push_back({0.0, 0.0});
    degrade.push_back({0.0, 0.0});
    const double nan = std::nan("");
    wireSlew.push_back({nan, nan});
    slewFactor.push_back({nan, nan});
    startSlew.push_back(nan);
    startViolation.push_back(0);
    model.push_back({-kInfinity, -kInfinity, kInfinity, kInfinity});
    base.push_back({-kInfinity, -kInfinity, kInfinity, kInfinity});
    timer.push_back({nan, nan, nan, nan, nan, nan, nan, nan});
    timed.push_back(false);
    endpointsAt.emplace_back();
    queued_.push_back(false);
}

void Scene::addNet(const NetLoad& load) {
    loads.push_back(load);
    referenceCap.push_back(load.totalCap);
    startCap.push_back(std::nan(""));
}

void Scene::setSlew(int pin, double rise, double fall) {
    journal_.push_back({EntryKind::Slew, pin, {slew[pin][0], slew[pin][1], 0, 0}});
    slew[pin][0] = rise;
    slew[pin][1] = fall;
}

void Scene::setDegrade(int pin, double rise, double fall) {
    journal_.push_back({EntryKind::Degrade, pin, {degrade[pin][0], degrade[pin][1], 0, 0}});
    degrade[pin][0] = rise;
    degrade[pin][1] = fall;
}

uint8_t Scene::violationBit(const std::string& kind) {
    return kind == "slew" ? 1 : kind == "cap" ? 2 : kind == "fanout" ? 4 : 0;
}

void Scene::setWireSlew(int pin, double rise, double fall) {
    journal_.push_back({EntryKind::Wire, pin, {wireSlew[pin][0], wireSlew[pin][1], 0, 0}});
    wireSlew[pin][0] = rise;
    wireSlew[pin][1] = fall;
}

// A fitted factor far from the scene's comes from a wire the single pole describes poorly,
// such as a load with other slew thresholds, so it is held within a factor of two.
double Scene::slewFactorOf(int pin, int transition) const {
    double typical = typicalSlewFactor[transition];
    double own = slewFactor[pin][transition];
    if (std::isnan(own)) {
        return typical;
    }
    return std::min(std::max(own, 0.5 * typical), 2.0 * typical);
}

std::array<double, 2> Scene::loadSlew(int driver, int load) const {
    std::array<double, 2> value;
    for (int t = 0; t < 2; t++) {
        double wire = wireSlew[load][t];
        value[t] = std::isnan(wire) ? slew[driver][t] + degrade[load][t]
                                    : std::hypot(slew[driver][t], wire);
    }
    return value;
}

void Scene::setCap(int net, double cap) {
    journal_.push_back({EntryKind::Cap, net, {loads[net].totalCap, 0, 0, 0}});
    loads[net].totalCap = cap;
}

void Scene::setShift(int endpoint, double rise, double fall) {
    Endpoint& target = endpoints[endpoint];
    journal_.push_back({EntryKind::Shift, endpoint, {target.shift[0], target.shift[1], 0, 0}});
    target.shift[0] = rise;
    target.shift[1] = fall;
}

void Scene::rollback(size_t mark) {
    while (journal_.size() > mark) {
        const Entry& entry = journal_.back();
        switch (entry.kind) {
        case EntryKind::Model:
            model[entry.index] = {entry.values[0], entry.values[1], entry.values[2],
                                  entry.values[3]};
            break;
        case EntryKind::Delay:
            arcs[entry.index].delay[0] = entry.values[0];
            arcs[entry.index].delay[1] = entry.values[1];
            arcs[entry.index].early[0] = entry.values[2];
            arcs[entry.index].early[1] = entry.values[3];
            break;
        case EntryKind::Active:
            arcs[entry.index].active = entry.values[0] != 0.0;
            break;
        case EntryKind::Added: {
            const Arc& arc = arcs[entry.index];
            fanin[arc.to].pop_back();
            fanout[arc.from].pop_back();
            arcs.pop_back();
            break;
        }
        case EntryKind::Slew:
            slew[entry.index][0] = entry.values[0];
            slew[entry.index][1] = entry.values[1];
            break;
        case EntryKind::Degrade:
            degrade[entry.index][0] = entry.values[0];
            degrade[entry.index][1] = entry.values[1];
            break;
        case EntryKind::Wire:
            wireSlew[entry.index][0] = entry.values[0];
            wireSlew[entry.index][1] = entry.values[1];
            break;
        case EntryKind::Cap:
            loads[entry.index].totalCap = entry.values[0];
            break;
        case EntryKind::Shift:
            endpoints[entry.index].shift[0] = entry.values[0];
            endpoints[entry.index].shift[1] = entry.values[1];
            break;
        }
        journal_.pop_back();
    }
    for (auto& bucket : buckets_) {
        for (int pin : bucket) {
            queued_[pin] = false;
        }
        bucket.clear();
    }
    dirty_.clear();
}

double Scene::arrivalChange(int pin, bool late) const {
    double change = late ? -kInfinity : kInfinity;
    bool any = false;
    for (int t = 0; t < 2; t++) {
        int i = late ? t : 2 + t;
        if (!std::isfinite(base[pin][i]) || !std::isfinite(model[pin][i])) {
            continue;
        }
        double difference = model[pin][i] - base[pin][i];
        change = late ? std::max(change, difference) : std::min(change, difference);
        any = true;
    }
    return any ? change : 0.0;
}

// New slack is the timer's slack plus the change of the worst transition's slack in our model.
double Scene::endpointSlack(const Endpoint& endpoint) const {
    int pin = endpoint.pin;
    const std::array<double, 8>& figures = timer[pin];
    double before = kInfinity;
    double after = kInfinity;
    bool any = false;
    for (int t = 0; t < 2; t++) {
        int modelIndex = endpoint.setupLike ? t : 2 + t;
        double arrival = endpoint.setupLike ? figures[t] : figures[4 + t];
        double required = endpoint.setupLike ? figures[2 + t] : figures[6 + t];
        if (std::isnan(arrival) || std::isnan(required)) {
            continue;
        }
        double change = 0.0;
        if (std::isfinite(base[pin][modelIndex]) && std::isfinite(model[pin][modelIndex])) {
            change = model[pin][modelIndex] - base[pin][modelIndex];
        }
        double slackBefore = endpoint.setupLike ? required - arrival : arrival - required;
        double slackAfter = endpoint.setupLike
                                ? (required + endpoint.shift[t]) - (arrival + change)
                                : (arrival + change) - (required + endpoint.shift[t]);
        before = std::min(before, slackBefore);
        after = std::min(after, slackAfter);
        any = true;
    }
    if (any) {
        return endpoint.slack + (after - before);
    }

    // no per-transition figures: take the worse transition's change
    double worst = endpoint.setupLike ? -kInfinity : kInfinity;
    for (int t = 0; t < 2; t++) {
        int modelIndex = endpoint.setupLike ? t : 2 + t;
        double change = 0.0;
        if (std::isfinite(base[pin][modelIndex]) && std::isfinite(model[pin][modelIndex])) {
            change = model[pin][modelIndex] - base[pin][modelIndex];
        }
        double effect = change - endpoint.shift[t];
        worst = endpoint.setupLike ? std::max(worst, effect) : std::min(worst, effect);
    }
    return endpoint.setupLike ? endpoint.slack - worst : endpoint.slack + worst;
}

double Scene::borrowNow(const Endpoint& endpoint) const {
    const Latch& latch = latches[endpoint.latch];
    double change = arrivalChange(endpoint.pin, true);
    return latch.borrow + change - std::min(endpoint.shift[0], endpoint.shift[1]);
}

}  // namespace recoup
