#!/usr/bin/env bash
# Size budget: hand-worked figures on a small block, and bad inputs that must stop it

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/size_budget
scratch=${SIZE_BUDGET_SCRATCH:-$root/build/size_budget}
passed=0
failed=0
rm -rf "$scratch"
mkdir -p "$scratch"

verdict() {
    local name=$1 ok=$2 detail=$3
    if [ "$ok" = 1 ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $detail"
        failed=$((failed + 1))
    fi
}

budget() {
    python3 "$root/flow/size_budget.py" --liberty "$cases/cells.lib" "$@"
}

# expect_row NAME OUTPUT LABEL FIGURES: the line that begins with LABEL carries exactly FIGURES
expect_row() {
    local name=$1 output=$2 label=$3 figures=$4
    local got
    got=$(awk -v label="$label" 'index($0, label) == 1 { print substr($0, length(label) + 1) }' "$output" |
        head -n 1 | xargs)
    if [ "$got" = "$figures" ]; then
        verdict "$name: $label" 1 ""
    else
        verdict "$name: $label" 0 "'$got', expected '$figures'"
    fi
}

# expect_error NAME PATTERN ARGUMENTS...: exit 2 with a message matching PATTERN
expect_error() {
    local name=$1 pattern=$2
    shift 2
    budget "$@" >"$scratch/$name.out" 2>"$scratch/$name.err"
    local status=$?
    if [ $status -ne 2 ]; then
        verdict "$name" 0 "exit $status, expected 2"
    elif ! grep -qE "$pattern" "$scratch/$name.err"; then
        verdict "$name" 0 "message '$(head -c 200 "$scratch/$name.err")' does not match '$pattern'"
    else
        verdict "$name" 1 ""
    fi
}

# Good block
good=$scratch/good.out
budget --netlist "$cases/block.v" --lef "$cases/macro.lef" >"$good" 2>"$scratch/good.err"
status=$?
verdict "good: exit" "$([ $status = 0 ] && echo 1)" "exit $status: $(head -c 300 "$scratch/good.err")"
expect_row good "$good" "standard-cell leakage" "28.4 nW in 16 cells, cells.lib"
expect_row good "$good" "buffer, hold" "2 5.0 17.61%"
expect_row good "$good" "buffer, port" "1 1.0 3.52%"
expect_row good "$good" "buffer, clock tree" "1 4.0 14.08%"
expect_row good "$good" "buffer, repair" "2 5.0 17.61%"
expect_row good "$good" "buffer, synthesis" "1 1.0 3.52%"
expect_row good "$good" "inverter" "2 1.0 3.52%"
expect_row good "$good" "combinational _1" "1 0.7 2.46%"
expect_row good "$good" "combinational _2" "1 1.5 5.28%"
expect_row good "$good" "combinational _4" "0 0.0 0.00%"
expect_row good "$good" "flip-flop" "2 6.0 21.13%"
expect_row good "$good" "latch" "1 2.0 7.04%"
expect_row good "$good" "clock gate" "1 1.0 3.52%"
expect_row good "$good" "tie" "1 0.2 0.70%"
expect_row good "$good" "total" "16 28.4 100.00%"
expect_row good "$good" "physical, fill" "2 0.0"
expect_row good "$good" "physical, antenna" "1 0.1"
expect_row good "$good" "physical, decap" "0 0.0"
expect_row good "$good" "macros, left out" "1 RAM64 1"
expect_row good "$good" "(a) every hold buffer removed" "2 5.0 17.61%"
expect_row good "$good" "(b) every repair buffer removed" "2 5.0 17.61%"
expect_row good "$good" "(c) every combinational cell and buffer downsized" "3 6.8 23.94%"
expect_row good "$good" "      buffer, hold" "1 3.0"
expect_row good "$good" "      buffer, repair" "1 3.0"
expect_row good "$good" "      combinational _2" "1 0.8"
expect_row good "$good" "    clock-tree cells, left out of (c)" "1 3.0"
expect_row good "$good" "(a) + (b) + (c), (c) on the cells (a) and (b) keep" "10.8 38.03%"
if grep -q "timing would forbid most of each" "$good"; then
    verdict "good: bounds called upper bounds" 1 ""
else
    verdict "good: bounds called upper bounds" 0 "no line says that timing forbids most of each bound"
fi

# Scaled to a measured total of twice the Liberty figure, physical cells included
measured=$scratch/measured.out
budget --netlist "$cases/block.v" --lef "$cases/macro.lef" --measured 57.0 >"$measured" 2>&1
expect_row measured "$measured" "scaled to the measured total:" \
    "x2.0000 (57.0 nW measured, 28.5 nW from Liberty, physical cells included)"
expect_row measured "$measured" "total" "16 56.8 100.00%"
expect_row measured "$measured" "(a) every hold buffer removed" "2 10.0 17.61%"
expect_row measured "$measured" "(a) + (b) + (c), (c) on the cells (a) and (b) keep" "21.6 38.03%"

# Bad inputs
sed 's/^ t_buf_1 hold2 (.A(n2),$/ t_buf_1 hold2 .A(n2),/' "$cases/block.v" >"$scratch/bad_line.v"
expect_error bad_line "bad_line.v:14: cannot parse" --netlist "$scratch/bad_line.v" --lef "$cases/macro.lef"
sed 's/^ t_inv_1 _11_ /  t_inv_9 _11_ /' "$cases/block.v" >"$scratch/unknown_master.v"
expect_error unknown_master "master t_inv_9 \(instance _11_\) is in no Liberty file" \
    --netlist "$scratch/unknown_master.v" --lef "$cases/macro.lef"
expect_error macro_not_known "master RAM64 .* no LEF names it a macro" --netlist "$cases/block.v"
grep -v endmodule "$cases/block.v" >"$scratch/cut_short.v"
expect_error cut_short "no endmodule" --netlist "$scratch/cut_short.v" --lef "$cases/macro.lef"
expect_error missing_netlist "missing file .*absent.v" --netlist "$scratch/absent.v" --lef "$cases/macro.lef"
expect_error missing_lef "missing file .*absent.lef" --netlist "$cases/block.v" --lef "$scratch/absent.lef"
head -n -1 "$cases/cells.lib" >"$scratch/open.lib"
expect_error liberty_not_closed "group library \(size_budget_cells\) is not closed" \
    --liberty "$scratch/open.lib" --netlist "$cases/block.v" --lef "$cases/macro.lef"

# The Vt budget reads the same cells through the shared reader
python3 "$root/flow/vt_budget.py" --liberty "$cases/cells.lib" --netlist "$cases/block.v" \
    --flavour ONE=_1 FOUR=_4 >"$scratch/vt.out" 2>&1
expect_row vt_budget "$scratch/vt.out" "instances" "16, standard-cell leakage 28.3 nW, goal 25% = 7.1 nW"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
