# mlse_tile ECO stage: threshold swaps on the routed database, timed on the final stage's extracted parasitics
source flow/lib/flow.tcl
source flow/eco/eco.tcl
source flow/eco/swaps.tcl
set ::clock_tree_built 1
open_stage 10_final

# The swaps change no wire, so the final stage's SPEF holds for every net. It goes into each corner: read
# without -corner it annotated the slow corner only, and the hold swaps at FF were judged without the routed
# wires (as the top's ECO stage was until runs/top-clock-05).
set spef $report_dir/10_final.spef
if {![file exists $spef]} { error "eco: no parasitics at $spef" }
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_routed_timing before_
record_figure before_slvt_share_pct [slvt_percent]

# The setup margin covers sign-off's choice of reference register for the port budgets, which read an input
# path 1.3 ps worse than this stage did (runs/signoff-02); the hold margin is the final stage's.
record_figure slew_swaps [eco_slew_swaps]
record_figure setup_swaps [eco_setup_swaps 8 15]
record_figure hold_swaps [eco_hold_swaps 3 12]

report_routed_timing
record_figure slvt_share_pct [slvt_percent]
report_register_groups
save_stage
write_def [stage_file $stage def]
