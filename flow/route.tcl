# Antenna repair, fill and detailed routing
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file groute odb]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Antennas on the global routes
# The diode is barred from every other use, so it is allowed here alone.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin_pct
set_dont_use sg13g2_antennanp

# Fill cells before the wires
# Decap cells are left out because they break the Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir [file dirname [stage_file route odb]]
detailed_route -output_drc [stage_file route drc.rpt] -verbose 1
check_antennas -report_file [stage_file route antenna.rpt]

estimate_parasitics -global_routing
report_stage route
save_stage route
