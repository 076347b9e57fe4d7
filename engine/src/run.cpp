#include "run.h"

#include "common.h"

#include <algorithm>
#include <cmath>
#include <deque>
#include <iostream>

namespace recoup {

namespace {

ArcDelays recordDelays(const ArcRecord& arc) {
    return {{arc.delay[0], arc.delay[1]}, {arc.early[0], arc.early[1]}};
}

}  // namespace

RunState::RunState(const std::string& runFolder, const std::string& snapshotFolder,
                   const std::set<std::string>& removed)
    : folder(runFolder) {
    settings = readSettings(runFolder);
    masters = readMasters(runFolder);
    dontUse = readDontUse(runFolder);
    noise = readGuardNoise(runFolder);
    std::vector<LibraryFile> files = readLibraryFiles(runFolder);

    start = readSnapshot(runFolder + "/snap/0", true);
    if (snapshotFolder == runFolder + "/snap/0") {
        current = start;
    } else {
        current = readSnapshot(snapshotFolder, true);
    }

    std::set<std::string> corners;
    for (const SceneRecord& scene : current.scenes) {
        corners.insert(scene.corner);
    }
    for (const SceneRecord& scene : start.scenes) {
        corners.insert(scene.corner);
    }
    libraries = std::make_unique<LibrarySet>(files, corners);

    for (const CellRecord& cell : start.cells) {
        startMaster[cell.name] = cell.master;
    }
    design = std::make_unique<Design>(current);
    scenes.reserve(current.scenes.size());
    for (const SceneRecord& record : current.scenes) {
        scenes.emplace_back(*design, record);
    }
    startDesign_ = std::make_unique<Design>(start);
    rememberBuffers(removed);
    if (current.folder != start.folder) {
        takeStartElectrical();
    }

    // the scenes hold their own copy of arcs and timing now
    for (Snapshot* snapshot : {&start, &current}) {
        for (SceneRecord& scene : snapshot->scenes) {
            std::vector<ArcRecord>().swap(scene.arcs);
            std::unordered_map<std::string, TimingRecord>().swap(scene.timing);
            std::unordered_map<std::string, LoadRecord>().swap(scene.loads);
        }
    }
    engine = std::make_unique<Engine>(*design, scenes, *libraries);
}

// Electrical limits answer to the start's own values, and a net whose pins differ from the
// start's is routed again by replay.
void RunState::takeStartElectrical() {
    for (Scene& scene : scenes) {
        const SceneRecord* record = nullptr;
        for (const SceneRecord& candidate : start.scenes) {
            if (candidate.name == scene.name) {
                record = &candidate;
            }
        }
        std::fill(scene.startSlew.begin(), scene.startSlew.end(), std::nan(""));
        std::fill(scene.startCap.begin(), scene.startCap.end(), std::nan(""));
        std::fill(scene.startViolation.begin(), scene.startViolation.end(), 0);
        if (!record) {
            continue;
        }
        for (const ViolationRecord& violation : record->violations) {
            int pin = design->findPin(violation.pin);
            if (pin >= 0) {
                scene.startViolation[pin] |= Scene::violationBit(violation.kind);
            }
        }
        for (const auto& [pinName, figures] : record->timing) {
            int pin = design->findPin(pinName);
            if (pin >= 0 && !std::isnan(figures.slew[0]) && !std::isnan(figures.slew[1])) {
                scene.startSlew[pin] = std::max(figures.slew[0], figures.slew[1]);
            }
        }
        for (const auto& [netName, load] : record->loads) {
            int net = design->findNet(netName);
            if (net >= 0) {
                scene.startCap[net] = load.totalCap;
            }
        }
    }

    for (Net& net : design->nets) {
        int startNet = startDesign_->findNet(net.name);
        if (startNet < 0) {
            net.rerouted = true;
            continue;
        }
        const Net& before = startDesign_->nets[startNet];
        net.startFanout = before.fanout;
        std::set<std::string> loadsNow;
        for (int load : net.loads) {
            loadsNow.insert(design->pins[load].name);
        }
        std::set<std::string> loadsThen;
        for (int load : before.loads) {
            loadsThen.insert(startDesign_->pins[load].name);
        }
        net.rerouted = loadsNow != loadsThen;
    }
    for (const Instance& instance : design->instances) {
        auto found = startMaster.find(instance.name);
        if (found == startMaster.end() || found->second == instance.master ||
            sameFootprint(found->second, instance.master)) {
            continue;
        }
        for (int pin : instance.pins) {
            if (design->pins[pin].net >= 0) {
                design->nets[design->pins[pin].net].rerouted = true;
            }
        }
    }
}

// Physical cells are placed again after a reroute, so some have no start master.
std::string RunState::startMasterOf(const std::string& instance) const {
    auto found = startMaster.find(instance);
    if (found != startMaster.end()) {
        return found->second;
    }
    int index = design->findInstance(instance);
    return index >= 0 ? design->instances[index].master : "-";
}

bool RunState::barred(const std::string& master) const {
    for (const std::string& pattern : dontUse) {
        if (globMatch(pattern, master)) {
            return true;
        }
    }
    return false;
}

bool RunState::inEveryScene(const std::string& master) const {
    for (const Scene& scene : scenes) {
        if (!engine->cell(scene, master)) {
            return false;
        }
    }
    return libraries->typical().cell(master) != nullptr;
}

bool RunState::sameFootprint(const std::string& a, const std::string& b) const {
    auto first = masters.find(a);
    auto second = masters.find(b);
    if (first == masters.end() || second == masters.end()) {
        return false;
    }
    return first->second.footprint == second->second.footprint;
}

// The snapshot must show exactly the change list on top of the start.
void RunState::checkChanges(const ChangeList& list) const {
    std::map<std::string, const Change*> changed;
    for (const Change& change : list.changes) {
        changed[change.instance] = &change;
        auto found = startMaster.find(change.instance);
        if (found == startMaster.end()) {
            fail("change list names instance " + change.instance + ", which the start lacks");
        }
        if (found->second != change.oldMaster) {
            fail("change list gives " + change.instance + " the old master " + change.oldMaster +
                 ", the start has " + found->second);
        }
        int index = design->findInstance(change.instance);
        if (change.kind == MoveKind::Remove) {
            if (index >= 0) {
                fail(current.folder + ": instance " + change.instance +
                     " is still present, the change list removes it");
            }
        } else if (index < 0) {
            fail(current.folder + ": instance " + change.instance + " is missing");
        } else if (design->instances[index].master != change.newMaster) {
            fail(current.folder + ": instance " + change.instance + " has master " +
                 design->instances[index].master + ", the change list gives " + change.newMaster);
        }
    }
    for (const Instance& instance : design->instances) {
        if (changed.count(instance.name)) {
            continue;
        }
        auto found = startMaster.find(instance.name);
        if (found == startMaster.end() && instance.kind == "physical") {
            continue;
        }
        if (found == startMaster.end()) {
            fail(current.folder + ": instance " + instance.name + " is not in the start");
        }
        if (found->second != instance.master) {
            fail(current.folder + ": instance " + instance.name + " has master " +
                 instance.master + ", the start and the change list give " + found->second);
        }
    }
}

void RunState::setStartSlacks() {
    std::map<std::string, double> exact;
    std::map<std::string, double> loose;
    for (const SceneRecord& scene : start.scenes) {
        for (const EndpointRecord& endpoint : scene.endpoints) {
            std::string key = scene.name + "\t" + endpoint.pin + "\t" + endpoint.check;
            exact[key + "\t" + endpoint.clock] = endpoint.slack;
            auto found = loose.find(key);
            loose[key] = found == loose.end() ? endpoint.slack : std::min(found->second,
                                                                          endpoint.slack);
        }
    }
    for (Scene& scene : scenes) {
        for (Endpoint& endpoint : scene.endpoints) {
            std::string key =
                scene.name + "\t" + design->pins[endpoint.pin].name + "\t" + endpoint.check;
            auto found = exact.find(key + "\t" + endpoint.clock);
            if (found != exact.end()) {
                endpoint.startSlack = found->second;
                continue;
            }
            auto near = loose.find(key);
            endpoint.startSlack = near != loose.end() ? near->second : endpoint.slack;
        }
    }
}

std::vector<int> RunState::faninCone(const Scene& scene, const std::vector<int>& pins) const {
    if (stamp_.size() < design->pins.size()) {
        stamp_.assign(design->pins.size(), 0);
        generation_ = 0;
    }
    generation_++;
    std::vector<int> cone;
    for (int pin : pins) {
        if (stamp_[pin] != generation_) {
            stamp_[pin] = generation_;
            cone.push_back(pin);
        }
    }
    for (size_t next = 0; next < cone.size(); next++) {
        for (int index : scene.fanin[cone[next]]) {
            const Arc& arc = scene.arcs[index];
            if (arc.active && stamp_[arc.from] != generation_) {
                stamp_[arc.from] = generation_;
                cone.push_back(arc.from);
            }
        }
    }
    return cone;
}

void RunState::indexRemovals(const ChangeList& list) {
    feeding_.clear();
    std::set<std::string> removed;
    for (const Change& change : list.changes) {
        if (change.kind == MoveKind::Remove) {
            removed.insert(change.instance);
        }
    }
    for (const std::string& name : removed) {
        // follow chains of removed buffers down to pins that still exist
        int instance = startDesign_->findInstance(name);
        if (instance < 0) {
            continue;
        }
        std::deque<int> work = {instance};
        std::set<int> visited;
        while (!work.empty()) {
            int buffer = work.front();
            work.pop_front();
            if (!visited.insert(buffer).second) {
                continue;
            }
            for (int pin : startDesign_->instances[buffer].pins) {
                const Pin& startPin = startDesign_->pins[pin];
                if (!startPin.output || startPin.net < 0) {
                    continue;
                }
                for (int load : startDesign_->nets[startPin.net].loads) {
                    const Pin& loadPin = startDesign_->pins[load];
                    int now = design->findPin(loadPin.name);
                    if (now >= 0) {
                        feeding_[now].push_back(name);
                        // The loads now hang on the net that fed the buffer, so a cone through
                        // that net's driver feels the removal even where the loads lie outside it.
                        int net = design->pins[now].net;
                        if (net >= 0 && design->nets[net].driver >= 0) {
                            feeding_[design->nets[net].driver].push_back(name);
                        }
                    } else if (loadPin.instance >= 0 &&
                               removed.count(startDesign_->instances[loadPin.instance].name)) {
                        work.push_back(loadPin.instance);
                    }
                }
            }
        }
    }
}

std::vector<std::string> RunState::removalsFeeding(const std::vector<int>& pins) const {
    std::set<std::string> found;
    for (int pin : pins) {
        auto feeding = feeding_.find(pin);
        if (feeding != feeding_.end()) {
            found.insert(feeding->second.begin(), feeding->second.end());
        }
    }
    return std::vector<std::string>(found.begin(), found.end());
}

void RunState::rememberBuffers(const std::set<std::string>& names) {
    std::map<std::string, std::string> pinOwner;  // pin to removed buffer
    for (const std::string& name : names) {
        int instance = startDesign_->findInstance(name);
        if (instance < 0) {
            continue;
        }
        RemovedBuffer buffer;
        buffer.name = name;
        buffer.master = startDesign_->instances[instance].master;
        for (int pin : startDesign_->instances[instance].pins) {
            const Pin& startPin = startDesign_->pins[pin];
            if (startPin.output) {
                buffer.outputPin = startPin.name;
                buffer.outputLibPin = startPin.libPin;
                if (startPin.net >= 0) {
                    const Net& net = startDesign_->nets[startPin.net];
                    buffer.outputNet = net.name;
                    buffer.outputWire[0] = net.wire[0];
                    buffer.outputWire[1] = net.wire[1];
                    for (int load : net.loads) {
                        buffer.loads.push_back(startDesign_->pins[load].name);
                    }
                }
            } else {
                buffer.inputPin = startPin.name;
                buffer.inputLibPin = startPin.libPin;
            }
        }
        if (buffer.inputPin.empty() || buffer.outputPin.empty() || buffer.outputNet.empty()) {
            continue;
        }
        for (int pin : startDesign_->instances[instance].pins) {
            const Pin& startPin = startDesign_->pins[pin];
            if (!startPin.output && startPin.net >= 0 && startDesign_->nets[startPin.net].driver >= 0) {
                buffer.driverPin = startDesign_->pins[startDesign_->nets[startPin.net].driver].name;
            }
        }
        pinOwner[buffer.inputPin] = name;
        pinOwner[buffer.outputPin] = name;
        removed_[name] = buffer;
    }
    if (removed_.empty()) {
        return;
    }
    for (const SceneRecord& scene : start.scenes) {
        for (const ArcRecord& arc : scene.arcs) {
            auto to = pinOwner.find(arc.to);
            if (to != pinOwner.end() && !arc.cell && to->first == removed_[to->second].inputPin) {
                removed_[to->second].scenes[scene.name].inputWire = recordDelays(arc);
            }
            auto from = pinOwner.find(arc.from);
            if (from == pinOwner.end()) {
                continue;
            }
            RemovedBuffer& buffer = removed_[from->second];
            BufferScene& figures = buffer.scenes[scene.name];
            if (arc.cell && arc.from == buffer.inputPin && arc.to == buffer.outputPin) {
                figures.cellDelay = recordDelays(arc);
            } else if (!arc.cell && arc.from == buffer.outputPin) {
                figures.outputWire[arc.to] = recordDelays(arc);
            }
        }
        for (auto& [name, buffer] : removed_) {
            BufferScene& figures = buffer.scenes[scene.name];
            auto slewOf = [&](const std::string& pin, std::array<double, 2>& slew) {
                auto found = scene.timing.find(pin);
                if (found != scene.timing.end()) {
                    for (int t = 0; t < 2; t++) {
                        slew[t] = std::isnan(found->second.slew[t]) ? 0.0 : found->second.slew[t];
                    }
                    return true;
                }
                return false;
            };
            slewOf(buffer.inputPin, figures.inputSlew);
            slewOf(buffer.outputPin, figures.outputSlew);
            if (!slewOf(buffer.driverPin, figures.driverSlew)) {
                figures.driverSlew = figures.inputSlew;
            }
            for (const std::string& load : buffer.loads) {
                std::array<double, 2> slew = {0.0, 0.0};
                if (slewOf(load, slew)) {
                    figures.loadSlew[load] = slew;
                }
            }
            auto load = scene.loads.find(buffer.outputNet);
            if (load != scene.loads.end()) {
                figures.outputLoad.totalCap = load->second.totalCap;
                figures.outputLoad.maxCap = load->second.maxCap;
                figures.outputLoad.maxSlew = load->second.maxSlew;
                figures.outputLoad.maxFanout = load->second.maxFanout;
            }
        }
    }
}

std::vector<int> RunState::mergedNets() const {
    std::set<int> nets;
    for (const auto& [name, buffer] : removed_) {
        if (design->findInstance(name) >= 0) {
            continue;
        }
        for (const std::string& load : buffer.loads) {
            int pin = design->findPin(load);
            if (pin >= 0 && design->pins[pin].net >= 0) {
                nets.insert(design->pins[pin].net);
            }
        }
    }
    return std::vector<int>(nets.begin(), nets.end());
}

void RunState::restoreBuffer(const std::string& name) {
    auto found = removed_.find(name);
    if (found == removed_.end() || design->findInstance(name) >= 0) {
        return;
    }

    // loads that still exist, following chains of buffers that stay removed
    std::vector<int> loads;
    std::deque<std::string> work(found->second.loads.begin(), found->second.loads.end());
    std::set<std::string> seen;
    while (!work.empty()) {
        std::string pin = work.front();
        work.pop_front();
        if (!seen.insert(pin).second) {
            continue;
        }
        int index = design->findPin(pin);
        if (index >= 0) {
            loads.push_back(index);
            continue;
        }
        int startPin = startDesign_->findPin(pin);
        if (startPin < 0 || startDesign_->pins[startPin].instance < 0) {
            continue;
        }
        auto chained = removed_.find(startDesign_->instances[startDesign_->pins[startPin].instance].name);
        if (chained != removed_.end()) {
            work.insert(work.end(), chained->second.loads.begin(), chained->second.loads.end());
        }
    }
    if (loads.empty()) {
        return;
    }
    int net = design->pins[loads.front()].net;
    for (int load : loads) {
        if (design->pins[load].net != net || net < 0) {
            std::cerr << "recoup-engine: warning: loads of " << name
                      << " no longer share a net, its return is not modelled\n";
            return;
        }
    }
    engine->restoreBuffer(found->second, loads);
}

std::map<std::string, MoveRecord> readMoves(const std::string& path) {
    std::map<std::string, MoveRecord> moves;
    readTable(path,
              {"instance", "kind", "old_master", "new_master", "saved_nw", "slack_used_ps", "pass"},
              [&](const Row& row) {
                  MoveRecord move;
                  if (row[1] == "swap") {
                      move.kind = MoveKind::Swap;
                  } else if (row[1] == "size") {
                      move.kind = MoveKind::Size;
                  } else if (row[1] == "remove") {
                      move.kind = MoveKind::Remove;
                  } else {
                      row.error("kind must be swap, size or remove");
                  }
                  move.oldMaster = row.text(2);
                  move.newMaster = row[3] == "-" ? "" : row.text(3);
                  move.saved = row.number(4);
                  move.slackUsed = row.number(5);
                  move.pass = static_cast<int>(row.number(6));
                  moves[row.text(0)] = move;
              });
    return moves;
}

std::vector<CandidateRecord> readCandidates(const std::string& path) {
    std::vector<CandidateRecord> rows;
    readTable(path, {"instance", "master", "kind", "target", "action", "reason", "saved_nw"},
              [&](const Row& row) {
                  CandidateRecord record;
                  record.instance = row.text(0);
                  record.master = row.text(1);
                  record.kind = row.text(2);
                  record.target = row.text(3);
                  record.action = row.text(4);
                  record.reason = row.text(5);
                  record.saved = row.number(6);
                  rows.push_back(std::move(record));
              });
    return rows;
}

void writeCandidates(const std::string& path, const std::vector<CandidateRecord>& rows) {
    TableWriter table(path, {"instance", "master", "kind", "target", "action", "reason",
                             "saved_nw"});
    for (const CandidateRecord& row : rows) {
        table.row({row.instance, row.master, row.kind, row.target, row.action, row.reason,
                   formatNumber(row.saved)});
    }
    table.close();
}

}  // namespace recoup
