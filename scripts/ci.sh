#!/usr/bin/env bash
# Landing checks: model, bench and mutants in sign-off, the tile flow to global placement,
# early sign-off of both levels, and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS="${THREADS:-4}"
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
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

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
step signoff_function signoff run signoff/mlse_top.toml --only lock,design,bench,mutants -j "$THREADS" --out "$out/signoff_function"

# tile flow to global placement, with its own constraint and supply checks
step tile_flow make ci-flow LEVEL=mlse_tile THREADS="$THREADS"

# early sign-off of both levels
step early_tile signoff run signoff/mlse_tile.toml --early build/mlse_tile/ci/3_3_global_place.odb -j "$THREADS" --out "$out/early_tile"
step early_top signoff run signoff/mlse_top.toml --early build/mlse_top/ci/1_synth.v -j "$THREADS" --out "$out/early_top"

# floorplan and scan targets
step floorplan_check make check-floorplan LEVEL=mlse_tile

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
