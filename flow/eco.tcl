# Last repairs on the routed database, timed on extracted wires, and the final database
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file route odb]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $extraction_rules

# Repairs on extracted parasitics
# Fillers leave for the repair and come back after it, so that new cells find room.
remove_fillers
read_test_modes
# The pins still over their limits are the pads' board loads, which slew and load repair cannot mend,
# and its rounds on them stopped the router with an internal error, so only timing is repaired here.
repair_routed_design $routed_hold_margin_ns [stage_file eco drc.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks of the final wires
file mkdir [file dirname [stage_file final odb]]
check_routed_rules [stage_file final drc.rpt]
set antenna_faults [check_antennas -report_file [stage_file final antenna.rpt]]
set wiring_faults [count_wiring_faults]
set report [open [stage_file final drc.rpt]]
set router_faults [regexp -all -line {^violation type:} [read $report]]
close $report
puts "METRIC final drc $router_faults antenna $antenna_faults wiring $wiring_faults"
if {$router_faults || $antenna_faults || $wiring_faults} {
    flow_error "the routed database has $router_faults router violations, $antenna_faults antenna violations and $wiring_faults wiring faults"
}

extract_routed_parasitics
report_stage final
save_stage final
report_corner_timing final
