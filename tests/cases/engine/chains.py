"""Run folders of inverter and buffer chains, each from an input port to a flop, timed on the tiny7 tables."""

import os

# slow corner: delay = a + k * load + 0.1 * input slew, output slew = 10 + m * load
DELAY = {"INVx1_L": (10, 4), "INVx1_R": (14, 5), "INVx2_L": (10, 2), "INVx2_R": (14, 2.5),
         "BUFx2_L": (20, 4), "BUFx2_R": (24, 5), "DFFHQNx1_L": (30, 4), "DFFHQNx1_R": (36, 5)}
SLEW_GAIN = {"INVx1": 8, "INVx2": 4, "BUFx2": 8, "DFFHQNx1": 8}
PIN_CAP = {"INVx1": 0.5, "INVx2": 1.0, "BUFx2": 0.5, "DFFHQNx1": 0.5}
MAX_CAP = {"INVx1": 10, "INVx2": 20, "BUFx2": 8, "DFFHQNx1": 8}
LEAKAGE_PW = {"INVx1_L": 500, "INVx1_R": 50, "INVx2_L": 1000, "INVx2_R": 100, "BUFx2_L": 800, "BUFx2_R": 80}
SETUP = {"L": 10, "R": 16}
HOLD = {"L": 4, "R": 6}

SCALE = {"ss": 1.0, "ff": 0.5}
ROLE = {"ss": "slow", "ff": "fast"}
PORT_SLEW = {"ss": 20, "ff": 10}
PERIOD = 200
OUTPUT_LOAD = 1.5
START_LINE = "# start tiny_top 3f9a0c17d25b8e41a6c09f7e2b4d18c5e0a97f3362d1b8c4f5e6a7b8c9d0e1f2"


def full(short):
    """INVx1_L to INVx1_ASAP7_75t_L."""
    size, flavour = short.split("_")
    return "%s_ASAP7_75t_%s" % (size, flavour)


def size_of(short):
    return short.split("_")[0]


class Net:
    """A net's wire as the timer sees it: capacitance without pins, late and early wire delay at the slow corner."""

    def __init__(self, name, cap, delay, early=None, resistance=None):
        self.name = name
        self.cap = cap
        self.delay = delay
        self.early = delay if early is None else early
        self.resistance = resistance


class Chain:
    """Port, cells, flop. Each cell is (instance, master, net it drives); the last net ends at the flop's D."""

    def __init__(self, flop, port, port_net, cells, arrival=0.0, arrival_min=None, kinds=None):
        self.flop = flop
        self.port = port
        self.port_net = port_net
        self.cells = cells
        self.arrival = arrival
        self.arrival_min = arrival if arrival_min is None else arrival_min
        self.kinds = kinds or {}

    def nets(self):
        return [self.port_net] + [net for _, _, net in self.cells]

    def sink_cap(self, index):
        """Pin capacitance at the end of net number index."""
        if index < len(self.cells):
            return PIN_CAP[size_of(self.cells[index][1])]
        return PIN_CAP["DFFHQNx1"]

    def total_cap(self, index):
        return self.nets()[index].cap + self.sink_cap(index)

    def kind(self, instance, master):
        if instance in self.kinds:
            return self.kinds[instance]
        return "buffer" if master.startswith("BUF") else "inverter"


def elmore(cap, delay, pin):
    """Resistance that gives the wire delay to a single load at the end of a uniform line."""
    return round(delay / (cap / 2.0 + pin), 4)


def with_resistance(chain):
    """Gives every net that ends at a buffer its resistance, as the scene sessions export it."""
    for index, net in enumerate(chain.nets()):
        if index < len(chain.cells) and chain.cells[index][1].startswith("BUF"):
            net.resistance = elmore(net.cap, net.delay, chain.sink_cap(index))
    return chain


def apply_moves(chain, moves):
    """The engine's view of a change list on the start's wires: new masters, and removed buffers joined at their input node."""
    cells = []
    nets = [Net(n.name, n.cap, n.delay, n.early, n.resistance) for n in chain.nets()]
    port_net = nets[0]
    for index, (instance, master, _) in enumerate(chain.cells):
        net = nets[index + 1]
        if instance in moves and moves[instance] is None:
            kept = port_net if not cells else cells[-1][2]
            moved_cap = net.cap + chain.sink_cap(index + 1) - PIN_CAP[size_of(master)]
            kept.delay = kept.delay + net.delay + kept.resistance * moved_cap
            kept.early = kept.early + net.early
            kept.cap = kept.cap + net.cap
            kept.resistance = None
            continue
        cells.append((instance, moves.get(instance, master), net))
    return Chain(chain.flop, chain.port, port_net, cells, chain.arrival, chain.arrival_min, chain.kinds)


def rerouted(chain, wires):
    """The chain with the wires of the named nets replaced, {net: (cap, delay)}."""
    nets = {}
    for net in chain.nets():
        cap, delay = wires.get(net.name, (net.cap, net.delay))
        changed = net.name in wires
        nets[net.name] = Net(net.name, cap, delay, None if changed else net.early, net.resistance)
    cells = [(instance, master, nets[net.name]) for instance, master, net in chain.cells]
    return Chain(chain.flop, chain.port, nets[chain.port_net.name], cells, chain.arrival, chain.arrival_min,
                 chain.kinds)


def time_chain(chain, corner):
    """Pins (pin, slew, arrival max, required max, arrival min, required min), arcs and endpoint rows of one scene."""
    scale = SCALE[corner]
    nets = chain.nets()
    flop_master = "DFFHQNx1_L"

    pins = [[chain.port, PORT_SLEW[corner], chain.arrival, chain.arrival_min]]
    arcs = []
    driver = chain.port
    slew = PORT_SLEW[corner]
    late = chain.arrival
    early = chain.arrival_min
    for index, net in enumerate(nets):
        sink = "%s/A" % chain.cells[index][0] if index < len(chain.cells) else "%s/D" % chain.flop
        late += scale * net.delay
        early += scale * net.early
        arcs.append([driver, sink, "net", "positive", scale * net.delay, scale * net.early, net.resistance])
        pins.append([sink, slew, late, early])
        if index == len(chain.cells):
            break
        instance, master, _ = chain.cells[index]
        a, k = DELAY[master]
        load = chain.total_cap(index + 1)
        delay = scale * (a + k * load + 0.1 * slew)
        slew = scale * (10 + SLEW_GAIN[size_of(master)] * load)
        late += delay
        early += delay
        sense = "positive" if master.startswith("BUF") else "negative"
        arcs.append(["%s/A" % instance, "%s/Y" % instance, "cell", sense, delay, delay, None])
        driver = "%s/Y" % instance
        pins.append([driver, slew, late, early])

    # required times backward from D
    required = {pins[-1][0]: (PERIOD - scale * SETUP["L"], scale * HOLD["L"])}
    for source, target, _, _, delay, early_delay, _ in reversed(arcs):
        required[source] = (required[target][0] - delay, required[target][1] - early_delay)
    timed = [[pin, pin_slew, arrival, required[pin][0], arrival_min, required[pin][1]]
             for pin, pin_slew, arrival, arrival_min in pins]
    d_pin = timed[-1]
    endpoints = [["%s/D" % chain.flop, "setup", "clk", d_pin[3] - d_pin[2], d_pin[3], d_pin[2]],
                 ["%s/D" % chain.flop, "hold", "clk", d_pin[4] - d_pin[5], d_pin[5], d_pin[4]]]

    # flop output into its port
    a, k = DELAY[flop_master]
    clock_to_q = scale * (a + k * OUTPUT_LOAD + 0.1 * PORT_SLEW[corner])
    q_slew = scale * (10 + SLEW_GAIN["DFFHQNx1"] * OUTPUT_LOAD)
    port = "q_%s" % chain.flop
    timed.append(["%s/CLK" % chain.flop, PORT_SLEW[corner], 0.0, None, 0.0, None])
    timed.append(["%s/QN" % chain.flop, q_slew, clock_to_q, PERIOD - scale, clock_to_q, -scale])
    timed.append([port, q_slew, clock_to_q + scale, PERIOD, clock_to_q + scale, 0.0])
    arcs.append(["clk", "%s/CLK" % chain.flop, "net", "positive", 0.0, 0.0, None])
    arcs.append(["%s/CLK" % chain.flop, "%s/QN" % chain.flop, "cell", "non_unate", clock_to_q, clock_to_q, None])
    arcs.append(["%s/QN" % chain.flop, port, "net", "positive", scale, scale, None])
    arrival_q = clock_to_q + scale
    endpoints.append([port, "output_setup", "clk", PERIOD - arrival_q, PERIOD, arrival_q])
    endpoints.append([port, "output_hold", "clk", arrival_q, 0.0, arrival_q])
    return timed, arcs, endpoints


def slacks(chains):
    """{(scene, pin, check): slack} over both scenes."""
    result = {}
    for corner in ("ss", "ff"):
        for chain in chains:
            for pin, check, _, slack, _, _ in time_chain(chain, corner)[2]:
                result[("func_" + corner, pin, check)] = slack
    return result


def solve_arrival(chain, setup_slack):
    """Port arrival that puts the slow-corner setup slack at D at the given figure."""
    chain.arrival = 0.0
    timed = time_chain(chain, "ss")[0]
    d_pin = [row for row in timed if row[0] == "%s/D" % chain.flop][0]
    return round(d_pin[3] - d_pin[2] - setup_slack, 4)


def solve_arrival_min(chain, hold_slack):
    """Earliest port arrival that puts the fast-corner hold slack at D at the given figure."""
    chain.arrival_min = 0.0
    timed = time_chain(chain, "ff")[0]
    d_pin = [row for row in timed if row[0] == "%s/D" % chain.flop][0]
    return round(hold_slack - d_pin[4] + d_pin[5], 4)


def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        value = round(value, 4)
        return str(int(value)) if value == int(value) else ("%.4f" % value).rstrip("0")
    return str(value)


def write(path, columns, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("# recoup snapshot 1 %s\n" % os.path.basename(path))
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(text(v) for v in row) + "\n")


def write_snapshot(folder, chains, antenna):
    """cells, pins, nets and both scenes of a set of chains, with the given antenna table."""
    cells = []
    pins = [["clk", "-", "clk", "in", "clk"]]
    nets = [["clk", "clk", 0, 1, 1, 1, len(chains)]]
    for chain in chains:
        pins.append([chain.port, "-", chain.port, "in", chain.port_net.name])
        nets.append([chain.port_net.name, chain.port, 0, 0, chain.port_net.cap, chain.port_net.cap, 1])
        source = chain.port_net.name
        for instance, master, net in chain.cells:
            cells.append([instance, full(master), "PLACED", 0, chain.kind(instance, master)])
            pins.append(["%s/A" % instance, instance, "A", "in", source])
            pins.append(["%s/Y" % instance, instance, "Y", "out", net.name])
            nets.append([net.name, "%s/Y" % instance, 0, 0, net.cap, net.cap, 1])
            source = net.name
        port = "q_%s" % chain.flop
        cells.append([chain.flop, full("DFFHQNx1_L"), "PLACED", 0, "flop"])
        pins.append(["%s/CLK" % chain.flop, chain.flop, "CLK", "in", "clk"])
        pins.append(["%s/D" % chain.flop, chain.flop, "D", "in", source])
        pins.append(["%s/QN" % chain.flop, chain.flop, "QN", "out", port])
        pins.append([port, "-", port, "out", port])
        nets.append([port, "%s/QN" % chain.flop, 0, 0, 1, 1, 1])
    write(os.path.join(folder, "cells.tsv"), ["instance", "master", "status", "dont_touch", "class"], cells)
    write(os.path.join(folder, "pins.tsv"), ["pin", "instance", "lib_pin", "direction", "net"], pins)
    write(os.path.join(folder, "nets.tsv"),
          ["net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"], nets)
    with open(os.path.join(folder, "antenna.tsv"), "w") as out:
        out.write("# recoup snapshot 1 antenna.tsv\n" + antenna)

    for corner in ("ss", "ff"):
        scene = os.path.join(folder, "scene_func_" + corner)
        write(os.path.join(scene, "scene.tsv"), ["mode", "corner", "role"], [["func", corner, ROLE[corner]]])
        timing = [["clk", PORT_SLEW[corner], PORT_SLEW[corner], 0, 0, None, None, 0, 0, None, None]]
        arcs = []
        endpoints = []
        loads = [["clk", 1 + 0.5 * len(chains), None, 320, None]]
        for chain in chains:
            timed, chain_arcs, chain_endpoints = time_chain(chain, corner)
            for pin, slew, arrival, required, arrival_min, required_min in timed:
                timing.append([pin, slew, slew, arrival, arrival, required, required,
                               arrival_min, arrival_min, required_min, required_min])
            arcs += [[a, b, kind, sense, late, late, early, early, resistance]
                     for a, b, kind, sense, late, early, resistance in chain_arcs]
            endpoints += chain_endpoints
            loads.append([chain.port_net.name, chain.total_cap(0), None, 320, None])
            for index, (_, master, net) in enumerate(chain.cells):
                loads.append([net.name, chain.total_cap(index + 1), MAX_CAP[size_of(master)], 320, None])
            loads.append(["q_%s" % chain.flop, OUTPUT_LOAD, MAX_CAP["DFFHQNx1"], 320, None])
        write(os.path.join(scene, "timing.tsv"),
              ["pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
               "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
               "required_min_rise", "required_min_fall"], timing)
        write(os.path.join(scene, "arcs.tsv"),
              ["from", "to", "kind", "sense", "delay_rise", "delay_fall", "early_rise", "early_fall", "resistance"],
              arcs)
        write(os.path.join(scene, "loads.tsv"), ["net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"],
              loads)
        write(os.path.join(scene, "endpoints.tsv"), ["pin", "check", "clock", "slack", "required", "arrival"],
              endpoints)
        write(os.path.join(scene, "latches.tsv"), ["instance", "d", "q", "borrow", "max_borrow"], [])
        write(os.path.join(scene, "violations.tsv"), ["pin", "kind", "value", "limit"], [])


SETTINGS = """\
# first-pass guards
setup_guard_ps      10
hold_guard_ps       10

# agreement with the timer
model_tolerance_ps  3
start_tolerance_ps  1

# owner's SPEF check
spef_tolerance_pct  25
spef_mismatch_pct   1

# noise probe
probe_nets          200
probe_percentile    99

# passes and reroutes
max_passes          1
max_reroutes        %d

# sessions
scene_jobs          4
threads             4

# move kinds
remove_buffers      1
resize              1
vt_swap             1
"""

INPUTS = """\
design tiny_top
odb start.odb
netlist start.v
mode func func.sdc
corner ss slow lib/tiny7_L_ss.lib lib/tiny7_R_ss.lib
corner tt typical lib/tiny7_L_tt.lib lib/tiny7_R_tt.lib
corner ff fast lib/tiny7_L_ff.lib lib/tiny7_R_ff.lib
rcx ss rules_ss.rules
rcx ff rules_ff.rules
"""

LIBS = [["ss", "slow", "lib/tiny7_L_ss.lib"], ["ss", "slow", "lib/tiny7_R_ss.lib"],
        ["tt", "typical", "lib/tiny7_L_tt.lib"], ["tt", "typical", "lib/tiny7_R_tt.lib"],
        ["ff", "fast", "lib/tiny7_L_ff.lib"], ["ff", "fast", "lib/tiny7_R_ff.lib"]]


def check_pass(start, predicted, guard=10.0):
    """Every endpoint of the pass's prediction holds its limit: min(guard, start) when met at the start."""
    for key, slack in start.items():
        limit = min(guard, slack) if slack >= 0 else slack
        assert predicted[key] >= limit - 1e-9, (key, slack, predicted[key])


def slack_used(start_chains, moves):
    """Largest slack any endpoint loses in either scene when a move is made alone, for moves.tsv."""
    before = slacks(start_chains)
    used = {}
    for instance, target in moves.items():
        after = slacks([apply_moves(chain, {instance: target}) for chain in start_chains])
        used[instance] = round(max(0.0, max(before[key] - after[key] for key in before)), 4)
    return used


def write_run(run, start_chains, moves, settle_chains, masters, settings, probe, antenna, rerouted_nets,
              reasons=None):
    """A run folder after reroute 0 of a one-pass run, ready for settle round 0."""
    os.makedirs(run)
    with open(os.path.join(run, "inputs.tcl"), "w") as out:
        out.write(INPUTS)
    with open(os.path.join(run, "settings"), "w") as out:
        out.write(settings)
    write(os.path.join(run, "libs.tsv"), ["corner", "role", "file"], LIBS)
    write(os.path.join(run, "masters.tsv"), ["master", "library", "width", "height", "footprint"], masters)
    if probe is not None:
        write(os.path.join(run, "probe", "guards.tsv"), ["check", "noise_ps", "endpoints"], probe)
    os.makedirs(os.path.join(run, "reroute", "0"))
    with open(os.path.join(run, "reroute", "0", "nets.txt"), "w") as out:
        out.writelines(name + "\n" for name in rerouted_nets)

    write_snapshot(os.path.join(run, "snap", "0"), start_chains, antenna)
    write_snapshot(os.path.join(run, "settle", "0", "snap"), settle_chains, antenna)

    # pass 0
    footprint = {row[0]: row[4] for row in masters}
    start_master = {instance: master for chain in start_chains for instance, master, _ in chain.cells}
    lines = []
    rows = []
    used = slack_used(start_chains, moves)
    for instance, target in moves.items():
        old = start_master[instance]
        if target is None:
            lines.append("remove %s %s" % (instance, full(old)))
            rows.append([instance, "remove", full(old), "-", LEAKAGE_PW[old] / 1000.0, used[instance], 0])
        else:
            verb = "swap" if footprint[full(old)] == footprint[full(target)] else "size"
            lines.append("%s %s %s %s" % (verb, instance, full(old), full(target)))
            rows.append([instance, verb, full(old), full(target),
                         (LEAKAGE_PW[old] - LEAKAGE_PW[target]) / 1000.0, used[instance], 0])
    folder = os.path.join(run, "pass", "0")
    os.makedirs(folder)
    with open(os.path.join(folder, "changes.txt"), "w") as out:
        out.write("# recoup change list 1\n%s\n" % START_LINE)
        out.writelines(line + "\n" for line in lines)
    write(os.path.join(folder, "moves.tsv"),
          ["instance", "kind", "old_master", "new_master", "saved_nw", "slack_used_ps", "pass"], rows)
    candidates = [[row[0], row[2], row[1], row[3], "applied", "ok", row[4]] for row in rows]
    for chain in start_chains:
        for instance, master, _ in chain.cells:
            if instance not in moves:
                reason = (reasons or {}).get(instance, "no_variant")
                candidates.append([instance, full(master), "-", "-", "-", reason, 0])
        candidates.append([chain.flop, full("DFFHQNx1_L"), "-", "-", "-", "no_variant", 0])
    write(os.path.join(folder, "candidates.tsv"),
          ["instance", "master", "kind", "target", "action", "reason", "saved_nw"], sorted(candidates))
    write(os.path.join(folder, "guards.tsv"), ["check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"],
          [["setup", 10, None, None, 10], ["hold", 10, None, None, 10]])
    predicted = slacks([apply_moves(chain, moves) for chain in start_chains])
    write(os.path.join(folder, "predict.tsv"), ["scene", "pin", "check", "slack"],
          [[scene, pin, check, slack] for (scene, pin, check), slack in sorted(predicted.items())])
    check_pass(slacks(start_chains), predicted)
