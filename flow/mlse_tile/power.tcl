# mlse_tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7 straps
source flow/lib/flow.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The straps keep the kit's widths. A 5.4 um pitch is 20 rows, so every strap lands on the same rail pattern.
define_pdn_grid -name tile -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# every cell on both supplies, and both grids joined
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage
