# Sign-off of the top level, with the hardened tile as a macro
include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"
patience = 4

[files]
synth = "build/mlse_top/1_synth.v"
odb = "build/mlse_top/10_final.odb"
gds = "build/mlse_top/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin, released through the two-stage reset synchronizer in the spine"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/views/mlse_tile.lef"
gds = "build/mlse_tile/10_final.gds"
lib = { slow = "build/mlse_tile/views/mlse_tile_slow.lib", typical = "build/mlse_tile/views/mlse_tile_typical.lib", fast = "build/mlse_tile/views/mlse_tile_fast.lib" }
