#!/usr/bin/env bash
# Null run: replay an empty change list, rerouting exactly the nets that the tool's last reroute touched
#
# usage: flow/null_run.sh --inputs BLOCK.tcl (--run RUN_DIR | --nets NETS.txt) --out FOLDER
# NULL_RUN_REPLAY names another replay script, NULL_RUN_TIMEOUT (s) bounds the session.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
replay=${NULL_RUN_REPLAY:-$root/tcl/replay.tcl}
timeout=${NULL_RUN_TIMEOUT:-7200}

inputs="" run="" nets="" out=""
while [ $# -gt 0 ]; do
    case $1 in
        --inputs) inputs=$2 ;;
        --run) run=$2 ;;
        --nets) nets=$2 ;;
        --out) out=$2 ;;
        *) echo "null_run: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
if [ -z "$inputs" ] || [ -z "$out" ] || { [ -z "$run" ] && [ -z "$nets" ]; }; then
    echo "usage: null_run.sh --inputs BLOCK.tcl (--run RUN_DIR | --nets NETS.txt) --out FOLDER" >&2
    exit 2
fi
if [ ! -r "$replay" ]; then
    echo "null_run: no replay script $replay" >&2
    exit 2
fi

# Nets of the last reroute
if [ -n "$run" ]; then
    last=$(ls "$run/reroute" 2>/dev/null | sort -n | tail -n 1)
    if [ -z "$last" ]; then
        echo "null_run: $run has no reroute folder" >&2
        exit 2
    fi
    nets=$run/reroute/$last/nets.txt
fi
if [ ! -s "$nets" ]; then
    echo "null_run: missing or empty net list $nets" >&2
    exit 2
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
grep -v '^[[:space:]]*$' "$nets" | sort -u >"$out/extra_nets.txt"
count=$(wc -l <"$out/extra_nets.txt")

# Empty change list for the start database
header=$(tclsh <<EOF
source {$root/tcl/common.tcl}
if {[catch {recoup::read_inputs {$inputs}} inputs]} {
    puts stderr "null_run: \$inputs"
    exit 2
}
set start [dict get \$inputs odb]
if {\$start eq ""} {
    set start [dict get \$inputs def]
}
puts "[dict get \$inputs design] [recoup::sha256 \$start]"
EOF
) || exit 2
read -r design checksum <<<"$header"
printf '# recoup change list 1\n# start %s %s\n' "$design" "$checksum" >"$out/changes.txt"

# Replay
echo "null_run: rerouting $count nets of $design"
RECOUP_INPUTS=$inputs RECOUP_CHANGES=$out/changes.txt RECOUP_OUT=$out RECOUP_EXTRA_NETS=$out/extra_nets.txt \
    timeout "$timeout" openroad -no_splash -no_init -exit "$replay" >"$out/null_run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "null_run: replay failed (exit $status), see $out/null_run.log" >&2
    grep -m 1 "error" "$out/null_run.log" >&2
    exit 1
fi
if [ ! -s "$out/result.odb" ] || [ ! -s "$out/result.def" ] || [ ! -f "$out/nets.txt" ]; then
    echo "null_run: the replay did not write result.odb, result.def and nets.txt" >&2
    exit 1
fi

# The replay must have rerouted the nets we gave it and no others of its own choosing.
rerouted=$(sed -n 's/.* \([0-9][0-9]*\) nets rerouted.*/\1/p' "$out/null_run.log" | tail -n 1)
if [ "$rerouted" != "$count" ]; then
    echo "null_run: asked to reroute $count nets, the replay reports ${rerouted:-no count}" >&2
    exit 1
fi
echo "null_run: $count nets rerouted, $(wc -l <"$out/nets.txt") differ from the start; result in $out/result.odb"
