#!/bin/bash
# Units of the greedy sessions on the IHP development block, whose SDC and wire figures are in ns
# and pF: units.sh OUT

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/greedy
out=$1
block=${IHPBLOCK:-$root/build/ihpblock}/results/ihp-sg13g2/gcd/base
rc=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/setRC.tcl

if [ ! -f "$block/6_final.odb" ]; then
    echo "FAIL units_ihp: no IHP development block at $block (make ihpblock)"
    echo "FAIL units_ihp_control: no IHP development block at $block (make ihpblock)"
    exit 0
fi
rm -rf "$out"
mkdir -p "$out/run/work" "$out/run/spef" "$out/logs"

# A run folder with just what the sessions read: inputs, start and recoup's extraction
"$root/tests/layout/ihp_inputs.sh" "$out/run"
ln -s "$block/6_final.odb" "$out/run/work/start.odb"
RECOUP_INPUTS=$out/run/inputs.tcl RECOUP_ODB=$block/6_final.odb RECOUP_OUT=$out/run/spef \
    timeout 600 openroad -no_init -no_splash -exit "$root/tcl/extract.tcl" > "$out/logs/extract.log" 2>&1

# figures FLOW_DIR DIR: every way of reading the block, each in a session of its own
figures() {
    local flow=$1 dir=$2 way corner jobs=()
    mkdir -p "$dir"
    for entry in "scene slow" "scene fast" "repair both" "repair fast" "reference slow" "reference fast"; do
        read -r way corner <<< "$entry"
        GREEDY_TEST_FLOW=$flow GREEDY_TEST_WAY=$way GREEDY_TEST_CORNER=$corner GREEDY_RC=$rc \
            GREEDY_TEST_OUT=$dir/${way}_$corner.tsv GREEDY_RUN=$out/run GREEDY_WORK=$dir/work_${way}_$corner \
            timeout 600 openroad -no_init -no_splash -exit "$here/units.tcl" > "$dir/${way}_$corner.log" 2>&1 &
        jobs+=($!)
        if [ ${#jobs[@]} -ge 3 ]; then
            wait "${jobs[@]}"
            jobs=()
        fi
    done
    wait "${jobs[@]}"
}

# compare DIR: the greedy sessions against the plain ones, within 1 fs and 0.001 fF
compare() {
    python3 - "$1" <<'PY'
import os, sys
folder = sys.argv[1]
figures = {}
for name in ("scene_slow", "scene_fast", "repair_both", "repair_fast", "reference_slow", "reference_fast"):
    path = os.path.join(folder, name + ".tsv")
    if not os.path.exists(path):
        print(f"FAIL {name}: no figures, see {os.path.join(folder, name + '.log')}")
        sys.exit(1)
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "# end":
        print(f"FAIL {name}: figures cut short")
        sys.exit(1)
    for line in lines[:-1]:
        kind, label, key, value = line.split("\t")
        figures[(name, kind, key)] = float(value)

def get(name, kind, key):
    if (name, kind, key) not in figures:
        print(f"FAIL {name}: no {kind} {key}")
        sys.exit(1)
    return figures[(name, kind, key)]

checks = []
for side in ("max", "min"):
    for corner in ("slow", "fast"):
        checks.append((f"scene {corner} {side} slack", get(f"scene_{corner}", "slack", side),
                       get(f"reference_{corner}", "slack", side), 0.001))
    both = min(get("reference_slow", "slack", side), get("reference_fast", "slack", side))
    checks.append((f"repair both {side} slack", get("repair_both", "slack", side), both, 0.001))
    checks.append((f"repair fast {side} slack", get("repair_fast", "slack", side),
                   get("reference_fast", "slack", side), 0.001))
nets = sorted(key for (name, kind, key) in figures if name == "reference_fast" and kind == "wire")
if len(nets) < 5:
    print(f"FAIL estimate: only {len(nets)} nets estimated")
    sys.exit(1)
for net in nets:
    checks.append((f"repair fast estimate {net} fF", get("repair_fast", "wire", net),
                   get("reference_fast", "wire", net), 0.001))
failed = 0
for label, value, reference, limit in checks:
    if abs(value - reference) > limit:
        print(f"FAIL {label}: differs by {value - reference:.4f} ({value:.4f} against {reference:.4f})")
        failed += 1
print(f"{len(checks)} figures compared, {failed} differ; setup slack at slow {get('reference_slow', 'slack', 'max'):.4f} ps")
sys.exit(1 if failed else 0)
PY
}

figures "$root/flow" "$out/fixed"
if compare "$out/fixed" > "$out/fixed.txt"; then
    echo "PASS units_ihp: $(tail -n 1 "$out/fixed.txt")"
else
    echo "FAIL units_ihp: $(grep -m 2 '^FAIL' "$out/fixed.txt" | tr '\n' ' ')"
fi

# Control: copies of the two session files that set ps and fF before the SDC, as they once did
control=$out/control
mkdir -p "$control/flow" "$control/tcl" "$control/etc"
cp "$root"/tcl/*.tcl "$control/tcl/"
cp "$root"/etc/* "$control/etc/"
awk '/^ *set_cmd_units / { next } { print }
     /^ *recoup::read_corner_libs / { print "    set_cmd_units -time ps -capacitance fF" }' \
    "$root/flow/greedy_scene.tcl" > "$control/flow/greedy_scene.tcl"
awk '/^ *set_cmd_units / { next } { print }
     /^proc greedy::read_constraints / { print "    set_cmd_units -time ps -capacitance fF" }' \
    "$root/flow/greedy_repair.tcl" > "$control/flow/greedy_repair.tcl"
order_ok=1
for file in greedy_scene.tcl greedy_repair.tcl; do
    units=$(grep -n '^ *set_cmd_units -time ps' "$control/flow/$file" | cut -d: -f1)
    sdc=$(grep -n 'read_sdc' "$control/flow/$file" | head -n 1 | cut -d: -f1)
    if [ "$(grep -c 'set_cmd_units' "$control/flow/$file")" != 1 ] || [ -z "$units" ] || [ -z "$sdc" ] \
       || [ "$units" -ge "$sdc" ]; then
        order_ok=0
    fi
done
if [ $order_ok = 0 ]; then
    echo "FAIL units_ihp_control: the copies do not set ps before they read the SDC"
    exit 0
fi
figures "$control/flow" "$out/control_figures"
compare "$out/control_figures" > "$out/control.txt"
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL scene slow max slack: differs' "$out/control.txt" \
   && grep -q '^FAIL repair both max slack: differs' "$out/control.txt" \
   && grep -q '^FAIL repair fast estimate .*: differs' "$out/control.txt"; then
    echo "PASS units_ihp_control: the old order fails it ($(grep -m 1 '^FAIL scene slow max' "$out/control.txt" | cut -d' ' -f2-))"
else
    echo "FAIL units_ihp_control: the old order was not caught ($(head -n 2 "$out/control.txt" | tr '\n' ' '))"
fi
