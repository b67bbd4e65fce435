#!/usr/bin/env bash
# The idle-power check on its bad cases, each of which it must fail for the reason given here
set -uo pipefail
cd "$(dirname "$0")/.."

out=${POWER_DIR:-build/power}
bad=$out/bad
mkdir -p "$bad"
failed=0

# The bad cases start from the netlists, simulators and runs of the check itself.
if [ ! -f "$out/runs/workload/cost.stamp" ] || [ ! -f "$out/runs/idle/cost.stamp" ]; then
  echo "idle-power-bad: running the check first, for its runs"
  bash scripts/idle_power.sh > "$bad/check.log" 2>&1
  if [ ! -f "$out/runs/workload/cost.stamp" ] || [ ! -f "$out/runs/idle/cost.stamp" ]; then
    echo "idle-power-bad: FAIL, the check made no costed runs, see $bad/check.log"
    exit 1
  fi
fi

# A case folder holds its own idle run, and the check's workload run by a link.
prepare() {
  local name=$1 idle=${2:-idle}
  rm -rf "${bad:?}/$name"
  mkdir -p "$bad/$name/runs"
  [ "$idle" = none ] || cp -a "$out/runs/$idle" "$bad/$name/runs/idle"
  ln -s "$(realpath "$out/runs/workload")" "$bad/$name/runs/workload"
}

expect_failure() {
  local name=$1 reason=$2
  shift 2
  if env POWER_DIR="$bad/$name" POWER_COMMON="$out" "$@" bash scripts/idle_power.sh > "$bad/$name.log" 2>&1; then
    echo "$name: the check passed the bad case"
    failed=1
  elif ! grep -Eq "^FAIL .*$reason" "$bad/$name.log" || ! grep -q '^idle-power: FAIL' "$bad/$name.log"; then
    echo "$name: no failure for '$reason', see $bad/$name.log"
    failed=1
  else
    echo "$name: failed as it must"
    grep -E "^FAIL .*$reason|^idle-power: FAIL" "$bad/$name.log"
  fi
}

# The idle run with test_mode held high, which opens every clock gate.
prepare gating_defeated none
expect_failure gating_defeated "tiles: ratio .* is above the limit" POWER_IDLE_CASE=tests/cases/power_gating_defeated.pins

# An activity file that the simulation should have left is gone.
prepare missing_activity
rm -f "$bad/missing_activity/runs/idle/tile_5.vcd.gz"
expect_failure missing_activity "idle: activity tile_5 is missing"

# The activity of another design, which names none of the tile's pins.
prepare foreign_activity
gzip -c tests/cases/power_foreign.vcd > "$bad/foreign_activity/runs/idle/tile_7.vcd.gz"
expect_failure foreign_activity "idle: tile_7: [0-9.]+% of its pins annotated, below"

# A port record whose decisions the tile's netlist cannot give: every recorded decision_data is 5.
prepare replay_mismatch
awk '{ $14 = "5"; print }' "$out/runs/idle/record/tile_0.ports" > "$bad/replay_mismatch/runs/idle/record/tile_0.ports"
expect_failure replay_mismatch "idle: tile_0: .*differ from the RTL"

if [ $failed = 0 ]; then
  echo "idle-power-bad: the check failed every bad case for its reason"
else
  echo "idle-power-bad: FAIL"
fi
exit $failed
