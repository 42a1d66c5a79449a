# Global route of the placed design, judged by overflow and slack on the estimated routes
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file place odb]
read_constraints constraints/func.sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 is crowded by the cells' pins, so the router is told to keep more of it free.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [stage_file groute congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing

set overflow [grt::get_global_route_overflow]
report_stage groute $overflow
save_stage groute
