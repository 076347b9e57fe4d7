#!/usr/bin/env bash
# Stream a routed ASAP7 or IHP SG13G2 database to GDS the way the stock flow streams 6_final.gds
#
# usage: flow/stream_gds.sh [--platform asap7|ihp-sg13g2] DATABASE.odb OUT.gds
#
# Run-time copies (DEF, KLayout technology file, logs) go to OUT.gds's folder, in OUT.stream/.

set -u
here=$(cd "$(dirname "$0")" && pwd)
usage="usage: stream_gds.sh [--platform asap7|ihp-sg13g2] DATABASE.odb OUT.gds"
platform_name=""
if [ "${1:-}" = --platform ]; then
    platform_name=${2:-}
    shift 2 || { echo "$usage" >&2; exit 2; }
fi
if [ $# -ne 2 ]; then
    echo "$usage" >&2
    exit 2
fi
case $platform_name in
    "" | asap7 | ihp-sg13g2) ;;
    *) echo "stream_gds: no platform $platform_name; $usage" >&2; exit 2 ;;
esac
database=$1
out=$2
fail() {
    echo "stream_gds: $*" >&2
    rm -f "$out"
    exit 1
}
[ -s "$database" ] || fail "missing or empty database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$(dirname "$out")"
out=$(cd "$(dirname "$out")" && pwd)/$(basename "$out")
work=${out%.gds}.stream
rm -rf "$work" "$out"
mkdir -p "$work"

# DEF as the flow's final report writes it, and the libraries and via cuts behind it
STREAM_ODB=$database STREAM_DIR=$work timeout 1800 openroad -no_splash -no_init -exit "$here/stream_gds.tcl" \
    >"$work/def.log" 2>&1 || fail "writing the DEF failed, see $work/def.log"
design=$(awk '$1 == "design" { print $2 }' "$work/libraries.txt")
[ -s "$work/$design.def" ] || fail "no DEF written, see $work/def.log"

# Platform of the database: the one whose LEF folder holds its technology
technology=$(awk '$1 == "technology" { print $2 }' "$work/libraries.txt")
if [ -z "$platform_name" ]; then
    for name in asap7 ihp-sg13g2; do
        [ -s "$FLOW_HOME/platforms/$name/lef/$technology.lef" ] && platform_name=$name
    done
    [ -n "$platform_name" ] || fail "no platform has the technology LEF $technology.lef; give --platform"
fi
platform=$FLOW_HOME/platforms/$platform_name

# Settings of the platform's config.mk that the GDS merge reads
case $platform_name in
    asap7)
        template=$platform/KLayout/asap7.lyt
        maps=()
        allow_empty='fakeram.*'
        ;;
    ihp-sg13g2)
        template=$platform/sg13g2.lyt
        maps=("$platform/sg13g2.map")
        allow_empty=$(sed -n 's/^export GDS_ALLOW_EMPTY *?*= *//p' "$platform/config.mk")
        [ -n "$allow_empty" ] || fail "no GDS_ALLOW_EMPTY in $platform/config.mk"
        ;;
esac

# LEF of each library and GDS of each cell library; a macro without GDS must match GDS_ALLOW_EMPTY
lefs=()
gds_files=()
while read -r kind name; do
    case $kind in
        technology|library) ;;
        *) continue ;;
    esac
    lef=$platform/lef/$name.lef
    [ -s "$lef" ] || fail "library $name has no LEF at $lef"
    lefs+=("$lef")
    [ "$kind" = library ] || continue
    gds=$platform/gds/$name.gds
    [ "$platform_name" = asap7 ] && gds=$platform/gds/${name/_1x_/_}.gds
    if [ -s "$gds" ]; then
        gds_files+=("$gds")
    elif ! [[ $name =~ ^($allow_empty)$ ]]; then
        fail "library $name has no GDS at $gds"
    fi
done <"$work/libraries.txt"

# The technology file's LEF paths count from the DEF's folder. Streamed with paths from elsewhere,
# the GDS loses its vias with only a warning, so the cuts are counted below.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$template" \
    --output "$work/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$work" --map-files "${maps[@]}" \
    >"$work/technology.log" 2>&1 || fail "writing the KLayout technology file failed, see $work/technology.log"

GDS_ALLOW_EMPTY=$allow_empty timeout 1800 klayout -zz -rd design_name="$design" -rd in_def="$work/$design.def" \
    -rd in_files="${gds_files[*]}" -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" >"$work/stream.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "KLayout stopped with $status errors or a crash, see $work/stream.log"
[ -s "$out" ] || fail "KLayout wrote no GDS, see $work/stream.log"
if grep -E "^\[ERROR\]|Invalid via name|Unable to (open|find)|No such file" "$work/stream.log" >"$work/problems.log"; then
    fail "KLayout warned of missing views, first: $(head -n 1 "$work/problems.log")"
fi

# Every via cut of the database must be in the GDS
python3 "$here/stream_gds.py" check "$out" --design "$design" --technology "$work/klayout.lyt" \
    --cuts "$work/cuts.tsv" >"$work/check.log" 2>&1 || fail "$(tail -n 1 "$work/check.log")"
echo "stream_gds: $out"
