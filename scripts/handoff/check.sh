#!/usr/bin/env bash
# Read-back of the hand-off views by the tools that consume them, and their agreement with flat timing
#   check.sh HANDOFF_DIR, with HANDOFF_STEPS to run only some of: manifest lef top_flow gds liberty timing agreement
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/handoff/files.sh

dir=${1:?usage: check.sh HANDOFF_DIR}
work=${HANDOFF_CHECK_OUT:-${HANDOFF_WORK:-build/handoff_work}/check}
steps=${HANDOFF_STEPS:-manifest lef top_flow gds liberty timing agreement}
threads=${THREADS:-2}
limit=${HANDOFF_TIMEOUT:-3600}
python=${PYTHON_EXE:-python3}
tiles=$(echo 'source flow/mlse_top/setup.tcl; puts [expr {$tile_columns * $tile_rows}]' | tclsh)
has_top=0
[[ " $handoff_levels " == *" mlse_top "* ]] && has_top=1

rm -rf "$work"
mkdir -p "$work"
manifest=$dir/manifest.txt
failed=0

# A session passes when it exits 0, prints its end line and no failure. OpenROAD's own warnings and errors
# fail it too, since its readers go on after many of them.
session() {
    local name=$1 log=$work/$1.log
    shift
    if declare -F "$1" > /dev/null; then
        "$@" > "$log" 2>&1
    else
        timeout "$limit" "$@" > "$log" 2>&1
    fi
    local code=$?
    grep -E '^(handoff-check|FAIL)' "$log" | grep -v ': end$'
    local problems=0
    if grep -qE '^\[(WARNING|ERROR)' "$log"; then
        echo "FAIL $name: $(grep -cE '^\[(WARNING|ERROR)' "$log") tool warnings or errors, first: $(grep -m1 -E '^\[(WARNING|ERROR)' "$log")"
        problems=1
    fi
    if ! grep -qE '^handoff-check: .*end$' "$log"; then
        echo "FAIL $name: stopped before its end (exit code $code), see $log"
        tail -n 5 "$log"
        problems=1
    elif [ $code -ne 0 ] && ! grep -q '^FAIL' "$log"; then
        echo "FAIL $name: exit code $code without a failure line, see $log"
        problems=1
    fi
    if [ $code -ne 0 ] || [ $problems -ne 0 ] || grep -q '^FAIL' "$log"; then
        failed=$((failed + 1))
        return 1
    fi
    return 0
}

manifest_check() {
    local problems=0 level kind path sum file count
    say() { echo "handoff-check: manifest: $*"; }
    listed() { awk -v file="$1" '$2 == file && $1 ~ /^[0-9a-f]+$/ && length($1) == 64' "$manifest" | wc -l; }
    bad() { echo "FAIL manifest: $*"; problems=$((problems + 1)); }
    if [ ! -f "$manifest" ]; then
        bad "no file $manifest"
        echo "handoff-check: manifest: end"
        return 1
    fi
    grep -qE '^commit [0-9a-f]{40}$' "$manifest" || bad "no commit line"
    grep -qE '^tree (clean|dirty, .*)$' "$manifest" || bad "no tree line"
    local run
    run=$(sed -n 's/^run \(\S\+\)$/\1/p' "$manifest")
    if [ -z "$run" ]; then
        bad "no run line"
    elif [ ! -f "runs/$run.rst" ]; then
        bad "run $run has no record runs/$run.rst"
    fi
    say "$(grep -E '^(commit|tree|run|levels) ' "$manifest" | tr '\n' ' ')"
    grep -qx "levels $handoff_levels" "$manifest" || bad "the hand-off holds $(sed -n 's/^levels //p' "$manifest"), not $handoff_levels"

    # sources, unchanged since the hand-off was written
    for level in $handoff_levels; do
        for kind in database gds; do
            path=""
            sum=""
            read -r path sum < <(awk -v level="$level" -v kind="$kind" '$1 == "source" && $2 == level && $3 == kind { print $4, $5 }' "$manifest")
            if [ -z "$path" ]; then
                bad "no $kind source of $level"
            elif [ ! -f "$path" ]; then
                bad "source $path is gone"
            elif [ "$(sha256sum "$path" | cut -d' ' -f1)" != "$sum" ]; then
                bad "source $path changed since the hand-off was written"
            fi
        done
        for mode in func shift; do
            grep -qE "^timing $level $mode setup_slow \S+ hold_fast \S+$" "$manifest" || bad "no timing line of $level in mode $mode"
        done
    done

    # every view listed once, with its checksum, and nothing else in the folder
    for file in $(for level in $handoff_levels; do handoff_files "$level"; done); do
        count=$(listed "$file")
        [ "$count" -eq 1 ] || bad "$file is listed $count times"
    done
    while read -r line; do
        case $line in
            *": OK") ;;
            *) bad "checksum: $line" ;;
        esac
    done < <(cd "$dir" && grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c 2>&1 | grep -v '^sha256sum: WARNING')
    while read -r file; do
        [ "$(listed "$file")" -gt 0 ] || bad "$file is not in the manifest"
    done < <(cd "$dir" && find . -mindepth 1 \( -type f -o -type l \) ! -name manifest.txt | sed 's|^\./||' | sort)
    say "$(grep -cE '^[0-9a-f]{64}  ' "$manifest") files listed"
    echo "handoff-check: manifest: end"
    [ $problems -eq 0 ]
}

# manifest entries by key
source_of() {
    awk -v level="$1" -v kind="$2" '$1 == "source" && $2 == level && $3 == kind { print $4 }' "$manifest" 2>/dev/null
}

# The top's own flow takes the hand-off tile in place of its views: synthesis and the floorplan stage, which
# reads the tile's LEF and Liberty and places every tile, in a build folder of the check's own. Its GDS step
# then streams that floorplan with the hand-off tile's LEF and GDS.
top_flow_check() {
    local build=$work/top_flow problems=0
    bad() { echo "FAIL top_flow: $*"; problems=$((problems + 1)); }
    if ! make --no-print-directory floorplan LEVEL=mlse_top BUILD="$build" SYNTH="$build/synth" TILE_VIEWS="$dir/mlse_tile" \
        THREADS="$threads"; then
        bad "the top's floorplan stage failed on the hand-off tile, see $build/logs"
        echo "handoff-check: top_flow: end"
        return 1
    fi
    local figures=$build/reports/2_floorplan.figures
    local side width height
    side=$(awk '$1 == "tile_side_um" { print $2 }' "$figures")
    width=$(awk '$1 == "die_width_um" { print $2 }' "$figures")
    height=$(awk '$1 == "die_height_um" { print $2 }' "$figures")
    echo "handoff-check: top_flow: tile side $side um, die $width x $height um"
    local placed
    placed=$(grep -c '^tiles: lane ' "$build/logs/2_floorplan.log")
    echo "handoff-check: top_flow: $placed tiles placed"
    [ "$placed" -eq "$tiles" ] || bad "$placed tiles placed, $tiles expected"
    if [ $has_top -eq 1 ]; then
        local size
        size=$(awk '/^MACRO mlse_top/ { inside = 1 } inside && $1 == "SIZE" { print $2, $4; exit }' "$dir/mlse_top/mlse_top.lef")
        awk -v size="$size" -v width="$width" -v height="$height" 'BEGIN { split(size, lef, " ");
            exit !(lef[1] - width < 0.001 && width - lef[1] < 0.001 && lef[2] - height < 0.001 && height - lef[2] < 0.001) }' \
            || bad "the top's flow gives a die of $width x $height um, its hand-off LEF $size"
    fi

    local kit=$FLOW_HOME/platforms/asap7 lefs cells
    lefs="$kit/lef/asap7_tech_1x_201209.lef $(for vt in L SL R; do echo $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef; done) $dir/mlse_tile/mlse_tile.lef"
    cells="$(for vt in L SL R; do echo $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds; done) $dir/mlse_tile/mlse_tile.gds"
    if ! CHECK_DB=$build/2_floorplan.odb CHECK_DEF=$build/2_floorplan.def openroad -exit -no_init scripts/handoff/write_def.tcl \
        || ! GDS_LEFS="$lefs" GDS_CELLS="$cells" bash scripts/stream_gds.sh mlse_top "$build/2_floorplan.def" "$build/2_floorplan.gds"; then
        bad "the top's GDS step failed on the floorplan with the hand-off tile"
    else
        echo "handoff-check: top_flow: streamed $build/2_floorplan.gds"
    fi
    echo "handoff-check: top_flow: end"
    [ $problems -eq 0 ]
}

# Flat timing of the hand-off netlists and SPEF in mode func, by the project's flat timing script. It fails its
# session on negative slack, which is the design's state and not a fault of the views, so only a session that
# failed for another reason fails here.
flat_timing_check() {
    local corner=$1 result=$work/flat/func_$1.result
    FLAT_TILE_NETLIST=$dir/mlse_tile/mlse_tile.v FLAT_TILE_SPEF=$dir/mlse_tile/mlse_tile.spef \
        FLAT_TOP_NETLIST=$dir/mlse_top/mlse_top.v FLAT_TOP_SPEF=$dir/mlse_top/mlse_top.spef \
        FLAT_SCOPE=flat FLAT_MODE=func FLAT_CORNER=$corner FLAT_RESULT=$result \
        timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
    echo "handoff-check: flat $corner: exit code $?"
    if [ "$(tail -n 1 "$result" 2>/dev/null | tr -d "[:space:]")" != end ]; then
        echo "FAIL flat $corner: $result stops before its end"
    fi
    grep '^FAIL' "$result" 2>/dev/null | grep -v '^FAIL timing: ' | sed "s/^FAIL /FAIL flat $corner: /"
    echo "handoff-check: flat $corner: end"
}

for step in $steps; do
    echo "=== $step"
    case $step in
        manifest)
            session manifest manifest_check
            ;;
        lef)
            placement=""
            if [ $has_top -eq 1 ]; then
                placement=$(source_of mlse_top database)
                placement=${placement%.odb}.def
            fi
            session lef_mlse_tile env CHECK_LEVEL=mlse_tile CHECK_DIR="$dir" CHECK_PLACEMENT_DEF="$placement" \
                CHECK_PLACEMENT_COUNT="$tiles" openroad -exit -no_init -threads "$threads" scripts/handoff/check_lef.tcl
            if [ $has_top -eq 1 ]; then
                session lef_mlse_top env CHECK_LEVEL=mlse_top CHECK_DIR="$dir" \
                    openroad -exit -no_init -threads "$threads" scripts/handoff/check_lef.tcl
            fi
            ;;
        top_flow)
            session top_flow top_flow_check
            ;;
        gds)
            session gds "$python" scripts/handoff/check_gds.py "$dir" "$tiles" "$work/top_flow/2_floorplan.gds" $handoff_levels
            ;;
        liberty)
            for level in $handoff_levels; do
                session "liberty_$level" env CHECK_LEVEL="$level" CHECK_DIR="$dir" \
                    sta -no_init -no_splash -exit scripts/handoff/check_liberty.tcl
            done
            ;;
        timing)
            # flat timing first, since the top's sessions trace its worst boundary paths through the tile's views
            if [ $has_top -eq 1 ]; then
                session flat_SS flat_timing_check SS
                session flat_FF flat_timing_check FF
            fi
            for level in $handoff_levels; do
                for mode in func shift; do
                    for corner in slow fast; do
                        field=$([ $corner = slow ] && echo 5 || echo 7)
                        expected=$(awk -v level="$level" -v mode="$mode" -v field="$field" \
                            '$1 == "timing" && $2 == level && $3 == mode { print $field }' "$manifest" 2>/dev/null)
                        flat=""
                        if [ "$level" = mlse_top ] && [ "$mode" = func ]; then
                            flat=$work/flat/func_$([ $corner = slow ] && echo SS || echo FF).result
                        fi
                        session "timing_${level}_${mode}_$corner" env CHECK_LEVEL="$level" CHECK_DIR="$dir" \
                            CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_EXPECTED="$expected" CHECK_FLAT_RESULT="$flat" \
                            CHECK_RESULT="$work/timing_${level}_${mode}_$corner.result" \
                            sta -no_init -no_splash -threads "$threads" -exit scripts/handoff/check_timing.tcl
                    done
                done
            done
            ;;
        agreement)
            if [ $has_top -eq 0 ]; then
                echo "FAIL agreement: the hand-off has no top, so its timing through the tile's Liberty cannot be compared"
                failed=$((failed + 1))
                continue
            fi
            session agreement tclsh scripts/handoff/agreement.tcl "$dir" "$work" "$work/flat"
            ;;
        *)
            echo "FAIL handoff-check: no step $step"
            failed=$((failed + 1))
            ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "handoff-check: FAIL, $failed sessions failed ($steps)"
    exit 1
fi
echo "handoff-check: PASS ($steps)"
