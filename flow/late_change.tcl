# Late change on the signed-off routed database
# The change list (scripts/eco_cones.py, as a Tcl value) names the registers of the patched RTL whose next state
# changed and the cone cells that feed them. They are copied into the frozen database, on spare cells
# where the masters match, the dead cells of the old cones are swept, and only the touched nets are
# routed again. No frozen cell moves.
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/scan.tcl

read_db [stage_file final odb]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $extraction_rules
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set stream [open $::env(CHANGE_LIST)]
set change [string trim [read $stream]]
close $stream

# The router follows the edits from here, so that only the touched nets are routed again
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set frozen_insts [$block getInsts]
set frozen_names [dict create]
foreach inst $frozen_insts {
    dict set frozen_names [$inst getName] [[$inst getMaster] getName]
}

# Every frozen cell is locked until the end, so that neither the repair nor the legalizer moves one
set held {}
foreach inst $frozen_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
}
set frozen_count 0
foreach inst $frozen_insts {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr frozen_count }
}
set touched_nets {}
set added_insts {}
set removed_names {}

proc change_error {message} {
    flow_error "late change: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { change_error "no instance $name in the database" }
    return $inst
}

# A net of the change list: a frozen net by name, a new net, or the net on a pin of a frozen register
proc change_net {spec} {
    global touched_nets
    set block [ord::get_db_block]
    if {[dict exists $spec frozen]} {
        set net [$block findNet [dict get $spec frozen]]
        if {$net eq "NULL"} { change_error "no net [dict get $spec frozen] in the database" }
    } elseif {[dict exists $spec new]} {
        set net [$block findNet [dict get $spec new]]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block [dict get $spec new]] }
    } elseif {[dict exists $spec like_pin]} {
        lassign [dict get $spec like_pin] name pin
        set net [[[find_inst $name] findITerm $pin] getNet]
        if {$net eq "NULL"} { change_error "pin $name/$pin has no net" }
    } else {
        change_error "a net without frozen, new or like_pin: $spec"
    }
    if {$net ni $touched_nets} { lappend touched_nets $net }
    return $net
}

proc attach {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { change_error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old ni $touched_nets} { lappend touched_nets $old }
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

# A pin of the change list onto its net. New loads on a frozen net are noted, so that they can be
# given a buffer of their own.
set taps [dict create]
set tie_count 0
proc connect_spec {inst pin spec} {
    global taps added_insts tie_count touched_nets
    set net [change_net $spec]
    # A constant comes from a tie cell of its own, since the frozen ties are kept full and untouched
    set driver [driver_of $net]
    if {![dict exists $spec new] && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        set block [ord::get_db_block]
        set tie [odb::dbInst_create $block [[$driver getInst] getMaster] late_tie_$tie_count]
        set net [odb::dbNet_create $block late_tie_net_$tie_count]
        [$tie findITerm [[$driver getMTerm] getName]] connect $net
        lappend added_insts $tie
        lappend touched_nets $net
        incr tie_count
        return [attach $inst $pin $net]
    }
    set old [attach $inst $pin $net]
    if {[dict exists $spec frozen] && [[$inst findITerm $pin] isInputSignal]} {
        dict lappend taps [$net getName] [$inst findITerm $pin]
    }
    return $old
}

# Spare cells
# A spare is free while each of its inputs, the clock of a flop aside, sits on a tie net of the sea. A cone cell takes the nearest
# free spare of its master within the sea's reach of its placed neighbours, so that the change does not
# use up the spares of another region. Flops are left alone: new registers join the scan chains.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie*_net_* [$net getName]]} { return 0 }
    }
    return 1
}
set spares {}
foreach inst $frozen_insts {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie* $name] || [$inst findITerm CLK] ne "NULL"} continue
    if {[spare_is_free $inst]} { lappend spares $inst }
}
puts "LATE [llength $spares] free spare gates before the change"

# Middle of the placed cells on the frozen nets of a change-list cell
proc frozen_neighbours {cell} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {pin spec} [dict get $cell pins] {
        if {![dict exists $spec frozen]} continue
        set net [$block findNet [dict get $spec frozen]]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc take_spare {cell} {
    global spares spare_reach_um
    set center [frozen_neighbours $cell]
    if {$center eq ""} { return NULL }
    lassign $center x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best NULL
    set best_distance [expr {$spare_reach_um * $dbu}]
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne [dict get $cell master]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { return NULL }
    set spares [lsearch -all -inline -not -exact $spares $best]
    puts [format "LATE spare %s (%s) for %s, %.1f um from its neighbours" [$best getName] [dict get $cell master] \
        [dict get $cell name] [expr {$best_distance / $dbu}]]
    # The tie nets are kept from repair; they let go of the spare's pins here, and are kept again below
    global released_ties
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released_ties [$net getName]
        }
    }
    return $best
}
set released_ties {}

# Registers whose inputs changed keep their cells, and their old input nets are swept below
set old_inputs {}
set new_registers {}
foreach register [dict get $change registers] {
    if {[dict get $register new]} {
        lappend new_registers $register
        continue
    }
    set inst [find_inst [dict get $register name]]
    dict for {pin spec} [dict get $register pins] {
        set old [connect_spec $inst $pin $spec]
        if {$old ne "NULL"} { lappend old_inputs $old }
    }
}

# New registers are scan flops from the start, clocked and reset like a frozen neighbour
foreach register $new_registers {
    set master [dict get $register master]
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set inst [odb::dbInst_create $block [$db findMaster $master] [dict get $register name]]
    lappend added_insts $inst
    dict for {pin spec} [dict get $register pins] {
        connect_spec $inst $pin $spec
    }
    set like [find_inst [dict get $register like]]
    attach $inst SCE [[$like findITerm SCE] getNet]
}

# Cone cells, on a spare of the same master where one is left
set spares_used 0
foreach cell [dict get $change cells] {
    set inst [take_spare $cell]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
        lappend added_insts $inst
    } else {
        incr spares_used
    }
    dict for {pin spec} [dict get $cell pins] {
        connect_spec $inst $pin $spec
    }
}

# Taps on frozen nets
# A frozen net that feeds the new logic does so through a buffer beside its driver, so that the frozen
# paths on it, some of them the readout's critical ones, see one small input instead of the new wire.
dict for {name pins} $taps {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_tap_[llength $added_insts]]
    set tap_net [odb::dbNet_create $block eco_tap_net_[llength $added_insts]]
    lappend added_insts $buffer
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $tap_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    lappend touched_nets $tap_net
    if {$driver ne "NULL"} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
    } else {
        $buffer setLocation {*}[[[$net getBTerms] getBBox] ll]
    }
    $buffer setPlacementStatus PLACED
}
puts "LATE [dict size $taps] frozen nets tapped through a buffer"
foreach name [lsort -unique $released_ties] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# Dead cells of the old cones: a net that nothing reads any more loses its driver, back through the
# cone, as long as the driver is plain logic (never a register, a macro, a pad or a spare)
proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}
set pending [lmap net $old_inputs { $net getName }]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads_of $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} { lappend pending [$input getName] }
    }
    lappend removed_names [$inst getName]
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "LATE [llength $added_insts] cells added ($spares_used spares taken), [llength $removed_names] removed"

# Scan
# Each new register joins the chain right behind the frozen register that it is clocked like, so the
# chain stays in one clock domain there and grows by one flop.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach candidate $nets {
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]] || [string match g_scan_out* [$inst getName]]} {
                    lappend found $iterm
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}
set chain_inserts {}
foreach register $new_registers {
    set inst [$block findInst [dict get $register name]]
    set like [find_inst [dict get $register like]]
    set behind $like
    while {[dict exists $chain_inserts [$behind getName]]} {
        set behind [$block findInst [lindex [dict get $chain_inserts [$behind getName]] end]]
    }
    set successors [scan_successors [[$behind findITerm Q] getNet]]
    if {[llength $successors] != 1} {
        change_error "[llength $successors] scan successors behind [$behind getName], expected one"
    }
    set successor [lindex $successors 0]
    set behind_net [$successor getNet]
    attach $inst SCD $behind_net
    set scan_net [[$inst findITerm Q] getNet]
    $successor disconnect
    $successor connect $scan_net
    lappend touched_nets $scan_net $behind_net
    dict lappend chain_inserts [$like getName] [$inst getName]
    puts "SCAN [$inst getName] stitched behind [$behind getName]"
}

# The chains as the clock stage ordered them, with the new registers in their places
set stream [open [stage_file clock chains]]
set chains [split [string trim [read $stream]] "\n"]
close $stream
set stream [open [stage_file late/final chains] w]
foreach chain $chains {
    set entries {}
    foreach entry [split [string trim $chain] " "] {
        lappend entries $entry
        set name [lindex [split $entry :] 0]
        if {[dict exists $chain_inserts $name]} {
            set domain [lrange [split $entry :] 1 end]
            foreach added [dict get $chain_inserts $name] {
                lappend entries [join [concat [list $added] $domain] :]
            }
        }
    }
    puts $stream [join $entries " "]
}
close $stream

# Places of the new cells
# A cell goes to the middle of the cells that it connects to, over nets of at most 16 pins, so that
# clock, reset and scan enable nets do not pull it. Cells that touch only new cells follow them.
proc neighbour_center {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && $inst ni $added_insts} { dict set placed [$inst getName] 1 }
}
set unplaced $added_insts
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set center [neighbour_center $inst $placed]
        if {$center eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$center
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set unplaced $left
}
if {[llength $unplaced]} { change_error "[llength $unplaced] new cells have no placed neighbour" }

# Slew, load and fanout of the new nets
# The cones reuse frozen nets, which can take a frozen driver past its fanout limit, and a new cell can
# sit far from its loads. The repair buffers or resizes in place only where a limit is broken, with the
# frozen cells kept to their footprints so that none of them has to move.
# The frozen nets that the change leaves alone are held out of it: they are routed and met every limit
# at sign-off, and a placement estimate of them is no measure.
set touched_names [dict create]
foreach net $touched_nets { dict set touched_names [$net getName] 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $touched_names [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
repair_design -match_cell_footprint
foreach net $held_nets {
    if {![catch {$net getName}]} { $net setDoNotTouch 0 }
}
# The repair may also merge the change's tie cells, so the list of added cells is taken afresh and the
# nets that it removed leave the list of touched nets
set added_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_names [$inst getName]]} { lappend added_insts $inst }
}
set kept_nets {}
foreach net $touched_nets {
    if {![catch {$net getName}]} { lappend kept_nets $net }
}
set touched_nets $kept_nets
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_names $name] && [dict get $frozen_names $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
puts "LATE repair: [llength $added_insts] cells added in all, [llength $resized] frozen cells resized in their footprints"
foreach inst [concat $added_insts [lmap name $resized { $block findInst $name }]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched_nets} { lappend touched_nets $net }
    }
}

# Room for them: the fill cells under and beside each new cell leave, in its row and two rows on each side
proc clear_fill_beside {insts} {
    global removed_names
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set row [expr {$row_base + round(($y - $row_base) / double($row_height)) * $row_height}]
        foreach step {-2 -1 0 1 2} {
            set row_y [expr {$row + $step * $row_height}]
            if {![dict exists $fillers $row_y]} continue
            foreach filler [dict get $fillers $row_y] {
                lassign $filler low high name
                if {$high <= $x - 3 * $width || $low >= $x + 4 * $width} continue
                set cell [$block findInst $name]
                if {$cell eq "NULL"} continue
                lappend removed_names $name
                odb::dbInst_destroy $cell
            }
        }
    }
}
clear_fill_beside $added_insts

# The new cells are legalized alone
detailed_placement
check_placement -verbose

# Routes of the touched nets only
foreach net [lsort -unique $touched_nets] {
    if {[$block findNet [$net getName]] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
file mkdir [file dirname [stage_file late/final odb]]
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc [stage_file late/final route_drc.rpt] -verbose 1
    set antenna_faults [check_antennas]
    puts "LATE route round $round: $antenna_faults antenna violations"
    if {$antenna_faults == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin_pct
}
set_dont_use sg13g2_antennanp

# Hold of the frozen endpoints that the change touches
# Tapped nets are routed again and new registers join the chains, which takes hold from frozen
# endpoints. They are repaired on the routed wires to the flow's margin, the frozen cells held in
# place, and the hold cells count into the change.
read_test_modes
read_routed_wires [file dirname [stage_file late/final spef]]
report_scene_slacks late_before_hold
foreach inst $added_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
global_route -start_incremental
repair_hold $routed_hold_margin_ns -match_cell_footprint
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { lappend hold_cells $inst }
}
puts "LATE hold: [llength $hold_cells] cells on frozen endpoints"
if {[llength $hold_cells]} {
    clear_fill_beside $hold_cells
    detailed_placement
    check_placement -verbose
    set hold_nets {}
    foreach inst $hold_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $hold_nets} { lappend hold_nets $net }
        }
    }
    foreach net $hold_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set added_insts [concat $added_insts $hold_cells]
}
global_route -end_incremental
if {[llength $hold_cells]} {
    unset_dont_use sg13g2_antennanp
    for {set round 1} {$round <= 3} {incr round} {
        detailed_route -output_drc [stage_file late/final route_drc.rpt] -verbose 1
        set antenna_faults [check_antennas]
        puts "LATE hold route round $round: $antenna_faults antenna violations"
        if {$antenna_faults == 0} break
        repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin_pct
    }
    set_dont_use sg13g2_antennanp
}
foreach inst $added_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Fill cells into the gaps that are left
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
filler_placement -prefix LATE_FILL_ $fill_cells
global_connect
check_placement -verbose
set filled [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] LATE_FILL_*]]
puts "LATE [llength $removed_names] cells removed with the fill cells, $filled fill cells added"

# Checks of the final wires
check_routed_rules [stage_file late/final drc.rpt]
set antenna_faults [check_antennas -report_file [stage_file late/final antenna.rpt]]
set wiring_faults [count_wiring_faults]
set report [open [stage_file late/final drc.rpt]]
set router_faults [regexp -all -line {^violation type:} [read $report]]
close $report
puts "METRIC late drc $router_faults antenna $antenna_faults wiring $wiring_faults"
if {$router_faults || $antenna_faults || $wiring_faults} {
    flow_error "the late change has $router_faults router violations, $antenna_faults antenna violations and $wiring_faults wiring faults"
}

# Figures of the change: cells added and removed, against the frozen database's cells without fill
set logic_removed [llength [lsearch -all -inline -not [lmap name $removed_names {expr {[string match FILLER_* $name] ? "fill" : $name}}] fill]]
puts [format "METRIC late cells_added %d cells_removed %d frozen_cells %d change_pct %.3f" \
    [llength $added_insts] $logic_removed $frozen_count [expr {100.0 * ([llength $added_insts] + $logic_removed) / $frozen_count}]]

# Spares left for a later change, by region and by clock domain of the flops
set left [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_\d+_} $name -> region] || [string match spare_*_tie* $name] || ![spare_is_free $inst]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
        regexp {u_clk_(\w+)_mux} [lindex [clock_domain $inst] 0] -> domain
        set kind "flop $domain"
    } else {
        set kind gate
    }
    dict incr left "$region $kind"
}
foreach key [lsort [dict keys $left]] {
    puts "LATE spares left: $key [dict get $left $key]"
}

read_routed_wires [file dirname [stage_file late/final spef]]
report_scene_slacks late/final
report_stage late/final
save_stage late/final
report_corner_timing late/final
