# Last repairs on the routed database, timed on its extracted wires at each corner, and the final database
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
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers leave for the repair and come back after it, so that new cells find room
remove_fillers
read_test_modes
global_route -start_incremental

set block [ord::get_db_block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repairs on the routed wires
# The pins still over their limits are the pads' board loads, which slew and load repair cannot mend,
# so only timing is repaired here. Cells keep their footprints, so that none of the routed cells moves.
read_routed_wires [file dirname [stage_file eco spef]]
report_scene_slacks eco_before
repair_timing -setup -match_cell_footprint
repair_hold $routed_hold_margin_ns -match_cell_footprint
report_scene_slacks eco_after
write_endpoint_slacks [stage_file eco repair_slacks.tsv]

# New cells are legalized alone, and the nets of new and resized cells are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_masters $name]} {
        lappend changed $inst
    } elseif {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
detailed_placement
check_placement -verbose
set touched_nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched_nets} { lappend touched_nets $net }
    }
}
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [llength $changed] cells added or resized, [llength $touched_nets] nets routed again"
global_route -end_incremental

file mkdir [file dirname [stage_file final odb]]
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc [stage_file eco drc.rpt] -verbose 1
    set antenna_faults [check_antennas]
    puts "ECO route round $round: $antenna_faults antenna violations"
    if {$antenna_faults == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin_pct
}
set_dont_use sg13g2_antennanp

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks of the final wires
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

read_routed_wires [file dirname [stage_file final spef]]
report_scene_slacks final
write_endpoint_slacks [stage_file final route_slacks.tsv]
report_stage final
save_stage final
report_corner_timing final
