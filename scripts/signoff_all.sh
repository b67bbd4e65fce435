#!/usr/bin/env bash
# Sign-off of both levels from this checkout: the tile to GDS and its views, the top to GDS, a whole
# sign-off run of each level, then the project's own checks. Every step runs even when an earlier one fails,
# unless it needs that step's output, and build/signoff_all/summary.txt lists each result.
#
# Steps run side by side where their inputs allow: the checks that read no database start at once, beside
# the tile's layout; the tile's sign-off run and the checks that read only the tile start once the tile has
# its GDS, beside the tile's views and the top's layout; the top's sign-off run starts once the top has its
# GDS and the tile's run has ended (its check 'levels' reads that run), beside the checks that read both
# levels, one at a time. The memory this takes at most is about one top sign-off run and one flat timing
# session (some 30 GB).
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-3}
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.log
summary=$out/summary.txt
: > "$summary"

# One summary line for a step that has ended: PASS, or FAIL with the reason, if any, and the log's last lines.
finish() {
    local name=$1 start=$2 failed=$3 reason=$4
    if [ "$failed" = 0 ]; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
        return 0
    fi
    echo "FAIL $name ($((SECONDS - start)) s)$reason, see $out/$name.log" | tee -a "$summary"
    tail -n 5 "$out/$name.log"
    return 1
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    "$@" > "$out/$name.log" 2>&1
    finish "$name" "$start" "$?" ""
}

# A sign-off run passes only on SIGNOFF PASS, since OPEN and PARTIAL also exit 0: its one step line gives
# the exit code and the verdict when either is another.
signoff_step() {
    local name=$1
    shift
    local start=$SECONDS rc verdict failed=1
    echo "=== $name"
    "$@" > "$out/$name.log" 2>&1
    rc=$?
    verdict=$(tail -n 1 "$out/$name.log")
    [ $rc -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]] && failed=0
    finish "$name" "$start" "$failed" ": exit $rc, verdict '$verdict'"
}

skip() {
    echo "SKIP $1: $2" | tee -a "$summary"
}

# what each own check reads: none, the tile's databases, or both levels' (a check not named here: both)
needs() {
    case $1 in
        reset-x|workload-figures) echo none ;;
        loop-slack) echo tile ;;
        *) echo both ;;
    esac
}

checks_needing() {
    local check
    for check in $SIGNOFF_CHECKS; do
        [ "$(needs "$check")" = "$1" ] && echo "$check"
    done
}

run_checks() {
    local check
    for check in "$@"; do
        step "$check" make "$check" THREADS="$threads"
    done
}

skip_checks() {
    local reason=$1 check
    shift
    for check in "$@"; do
        skip "$check" "$reason"
    done
}

mapfile -t free_checks < <(checks_needing none)
mapfile -t tile_checks < <(checks_needing tile)
mapfile -t both_checks < <(checks_needing both)

run_checks "${free_checks[@]}" &
free_pid=$!

# layouts, with the tile's sign-off run and tile checks beside the top's
tile_built=0
top_built=0
tile_pid=
step tile_gds make gds LEVEL=mlse_tile THREADS="$threads" && tile_built=1
if [ $tile_built -eq 1 ]; then
    { signoff_step signoff_mlse_tile signoff run signoff/mlse_tile.toml -j "$jobs" "${record[@]}"; run_checks "${tile_checks[@]}"; } &
    tile_pid=$!
    step tile_views make tile-views THREADS="$threads" && step top_gds make gds LEVEL=mlse_top THREADS="$threads" && top_built=1
else
    skip signoff_mlse_tile "no tile GDS"
    skip_checks "no tile GDS" "${tile_checks[@]}"
    skip top_gds "the tile did not reach its GDS"
fi

# the top's sign-off run after the tile's, beside the checks that read both levels
[ -n "$tile_pid" ] && wait "$tile_pid"
if [ $top_built -eq 1 ]; then
    signoff_step signoff_mlse_top signoff run signoff/mlse_top.toml -j "$jobs" "${record[@]}" &
    top_pid=$!
    run_checks "${both_checks[@]}"
    wait "$top_pid"
else
    skip signoff_mlse_top "no top GDS"
    skip_checks "no top GDS" "${both_checks[@]}"
fi
wait "$free_pid"

grep -h "^SIGNOFF" "$out"/signoff_*.log 2>/dev/null | tee -a "$summary"
failed=$(grep -cE '^(FAIL|SKIP) ' "$summary")
echo "signoff_all: $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
