# Global route of the clocked design, timing repair on the estimated routes
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file clock odb]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 is crowded by the cells' pins, so the router is told to keep more of it free.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir [file dirname [stage_file groute odb]]
with_output_to_variable route_log {
    global_route -congestion_report_file [stage_file groute congestion.rpt] -allow_congestion -verbose
}
puts -nonewline $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    flow_error "no congestion summary in the global route report"
}

# Repair on the routes, then the moved cells are routed again
estimate_parasitics -global_routing
dict for {clock values} [clock_slacks] {
    puts [format "METRIC groute_before_repair %s wns %.3f tns %.3f" $clock {*}$values]
}
global_route -start_incremental
repair_design
repair_timing -setup
read_test_modes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute $overflow
save_stage groute
