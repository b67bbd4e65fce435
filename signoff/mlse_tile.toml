# Sign-off of one hardened tile
include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/1_synth.v"
odb = "build/mlse_tile/11_eco.odb"
gds = "build/mlse_tile/11_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile/shift.sdc"]

# the tile's own port budgets: lane and swap tag from the lane stage beside the tile, the bank bus and reset
# from the row registers in the row channel and the reset registers of each region
[[timing.port]]
name = ["lane_*", "bank_swap"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["bank_data*", "bank_valid", "bank_index*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["decision_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chain after global placement"
