#!/usr/bin/env bash
# Landing checks: model, bench, coverage and mutants in sign-off, the tile flow to global placement,
# early sign-off of both levels, and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS="${THREADS:-6}"
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    record "$name" 0 $((SECONDS - start))
  else
    record "$name" 1 $((SECONDS - start))
  fi
}

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $1 ($3 s)"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "FAIL $1 ($3 s), last lines of $out/$1.log:"
    tail -n 30 "$out/$1.log"
  fi
}

# The long sign-off run goes beside the flow, since each uses a share of the cores.
background() {
  local name="$1"
  shift
  echo "=== $name (in the background)"
  ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
  background_jobs+=("$name:$!")
}

collect() {
  local entry name status seconds
  for entry in "${background_jobs[@]}"; do
    name="${entry%%:*}"
    wait "${entry##*:}"
    if [ -s "$out/$name.status" ]; then
      read -r status seconds < "$out/$name.status"
    else
      status=1
      seconds=0
    fi
    record "$name" "$status" "$seconds"
  done
}

background_jobs=()

# tools
for tool in signoff verilator yosys openroad sta python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done
if ! python3 -c "import numpy" 2> /dev/null; then
  python3 -m pip install --quiet numpy
fi

# model and vectors
step model_tests python3 -m unittest discover -s model/tests -t . -v
step vectors_current python3 model/make_vectors.py --check

# function in sign-off
background signoff_function signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_function"
background tile_coverage signoff run signoff/mlse_tile.toml --only coverage -j 2 --out "$out/tile_coverage"

# tile flow to global placement, with its own constraint, supply and floorplan checks
step tile_flow make ci-flow LEVEL=mlse_tile THREADS="$THREADS"
step check_cases make check-cases LEVEL=mlse_tile

# early sign-off of both levels
step top_synth make ci-top LEVEL=mlse_top THREADS="$THREADS"
step early_tile signoff run signoff/mlse_tile.toml --early build/mlse_tile/5_global_place.odb -j "$THREADS" --out "$out/early_tile"
step early_top signoff run signoff/mlse_top.toml --early build/mlse_top/ci/1_synth.v -j "$THREADS" --out "$out/early_top"

collect

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
