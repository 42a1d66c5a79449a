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

# Downsizing where paths have slack to spare
# Cells are made smaller where every path through them keeps the floor at this stage, which reads
# setup some 0.3 ns worse than sign-off. Each resized cell's worst endpoint goes to a log that the
# sign-off slack is held against.
set block [ord::get_db_block]
set sized_masters [dict create]
foreach inst [$block getInsts] { dict set sized_masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -recover_power 100 -setup_margin $downsize_floor_ns
set stream [open [stage_file groute downsized.tsv] w]
puts $stream "cell\tfrom\tto\tendpoint\tslack_ns"
set downsized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $sized_masters $name] || [dict get $sized_masters $name] eq [[$inst getMaster] getName]} continue
    set path [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
        -scenes [functional_scenes] -group_path_count 1]
    set endpoint [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "none"}]
    set slack [expr {[llength $path] ? [format %.4f [expr {[[lindex $path 0] slack] * 1e9}]] : "none"}]
    puts $stream [join [list $name [dict get $sized_masters $name] [[$inst getMaster] getName] $endpoint $slack] "\t"]
    incr downsized
}
close $stream
puts "DOWNSIZE $downsized cells resized"
read_test_modes
estimate_parasitics -global_routing
repair_hold $hold_margin_ns
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scene_slacks groute
report_stage groute $overflow
save_stage groute
