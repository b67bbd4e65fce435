#!/usr/bin/env bash
# Four-state reset simulation of mlse_top and mlse_tile in Icarus Verilog

set -u
cd "$(dirname "$0")/.."

out=${RESET_X_OUT:-build/simchecks/reset_x}
timeout_seconds=${RESET_X_TIMEOUT:-900}
# --bad simulates the window tracker from a copy without its reset, which the check must fail
variant=good
if [ "${1:-}" = "--bad" ]; then
    variant=bad
    out=${RESET_X_OUT:-build/simchecks/reset_x_bad}
fi
start=$(date +%s)

fail() {
    echo "reset-x: FAIL could not run: $*, $(( $(date +%s) - start )) s"
    exit 1
}

kit_seq_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
[ -f "$kit_seq_lib" ] || fail "no kit Liberty $kit_seq_lib"

rm -rf "$out"
mkdir -p "$out"

# sources, in the design's own order
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mlse_top.json'))['files']))") \
    || fail "no file list in designs/mlse_top.json"

# Icarus 13 aborts on mlse_projection (elab_lval.cc:1032, an indexed part-select into a packed array declared
# in a generate block). That one module is elaborated by Yosys instead, and Icarus runs Yosys's Verilog of it.
# It holds datapath registers without reset only, behind its own clock gate.
timeout "$timeout_seconds" yosys -q -l "$out/projection.log" -p "read_liberty -lib $kit_seq_lib; \
    read_slang --keep-hierarchy --top mlse_projection rtl/common/mlse_pkg.sv rtl/common/mlse_clock_gate.sv \
        rtl/tile/mlse_projection.sv; \
    hierarchy -check -top mlse_projection; proc; opt_clean; \
    write_verilog -noattr $out/mlse_projection.v" > /dev/null 2>&1 \
    || fail "yosys could not convert mlse_projection (log $out/projection.log)"
files=${files/rtl\/tile\/mlse_projection.sv/$out\/mlse_projection.v}

# bad input: the window tracker without its reset
if [ "$variant" = bad ]; then
    # patch refuses an output path through a symbolic link, and build/ is one
    patch --quiet -o "$(realpath "$out")/mlse_window_tracker.sv" rtl/common/mlse_window_tracker.sv \
        tests/cases/reset_x_tracker_no_reset.patch > "$out/patch.log" 2>&1 \
        || fail "tests/cases/reset_x_tracker_no_reset.patch does not apply (log $out/patch.log)"
    files=${files/rtl\/common\/mlse_window_tracker.sv/$out\/mlse_window_tracker.sv}
fi

summary=""
verdict=PASS
for level in top tile; do
    level_start=$(date +%s)
    timeout "$timeout_seconds" iverilog -g2012 -s reset_x_${level}_tb -o "$out/$level.vvp" tb/models/icg_asap7.v $files tb/reset_x_tb.sv \
        > "$out/$level.compile.log" 2>&1 || fail "iverilog failed on mlse_$level (log $out/$level.compile.log)"
    compile_seconds=$(( $(date +%s) - level_start ))

    timeout "$timeout_seconds" vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "vvp timed out after $timeout_seconds s on mlse_$level"
    [ $status -ne 0 ] && fail "vvp failed with $status on mlse_$level (log $out/$level.log)"
    seconds=$(( $(date +%s) - level_start ))

    figures=$(grep '^RESET_X mlse_' "$out/$level.log") || fail "no figures in $out/$level.log"
    result=$(grep -E '^RESET_X (PASS|FAIL)$' "$out/$level.log" | awk '{print $2}')
    [ -n "$result" ] || fail "no verdict in $out/$level.log"
    echo "${figures#RESET_X }, compile ${compile_seconds} s, total ${seconds} s"
    grep '^RESET_X first' "$out/$level.log" | sed 's/^RESET_X /  /'
    grep '^RESET_X response' "$out/$level.log" | sed 's/^RESET_X /  /'

    control=$(echo "$figures" | sed -n 's/.*control_unknown \([0-9]*\).*/\1/p')
    cycles=$(echo "$figures" | sed -n 's/.*cycles \([0-9]*\).*/\1/p')
    summary="$summary, mlse_$level $cycles cycles, $control unknown control outputs"
    [ "$result" = PASS ] || verdict=FAIL
done

echo "reset-x: $verdict ${variant} RTL${summary}, $(( $(date +%s) - start )) s"
[ "$verdict" = PASS ]
