# Placement: scan flops, chains by location, timing-driven placement, spare cells
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/scan.tcl

read_db [stage_file floorplan odb]
read_constraints constraints/func.sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops, before any placement
swap_scan_flops

# Routing room at the stacks' corners
# The SRAMs close Metal2 and Metal4 to vertical wires, so every net between the readout, the supervisor
# and the SRAM pins north of a stack turns round the stack's top corner on the side of the corridor
# between the stacks. Cells packed against such a corner take the vertical tracks that these nets need,
# so the placer is held to a lower density in a zone beside each of the three: the west data stack's
# north-east corner, and the north-west corners of the east data stack and of the east status SRAMs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set stacks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $master] < 0} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $core_middle ? "west" : "east"}]
    set stack "$side $master"
    if {![dict exists $stacks $stack]} {
        dict set stacks $stack [list [$box xMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $stacks $stack] west_edge east_edge stack_top
    dict set stacks $stack [list [expr {min($west_edge, [$box xMin])}] [expr {max($east_edge, [$box xMax])}] [expr {max($stack_top, [$box yMax])}]]
}
foreach {side master} {west RM_IHPSG13_2P_512x32_c2_bm_bist east RM_IHPSG13_2P_512x32_c2_bm_bist
                       east RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lassign [dict get $stacks "$side $master"] west_edge east_edge stack_top
    set stack_top [expr {$stack_top / 1000.0}]
    if {$side eq "west"} {
        set near [expr {$east_edge / 1000.0}]
        set far [expr {$near + $corner_zone_um(wide)}]
    } else {
        set near [expr {$west_edge / 1000.0}]
        set far [expr {$near - $corner_zone_um(wide)}]
    }
    set zone [lmap value [list [expr {min($near, $far)}] [expr {$stack_top - $corner_zone_um(below)}] \
        [expr {max($near, $far)}] [expr {$stack_top + $corner_zone_um(above)}]] {format %.2f $value}]
    create_blockage -region $zone -max_density $corner_zone_density
    puts "CORNER zone $zone um at density $corner_zone_density"
}

# First placement, which orders the chains
global_placement -density $place_density
stitch_scan_chains $scan_chains [stage_file place chains]

# Timing-driven placement
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density -incremental

# Spare-cell sea
# scripts/spare_sea.py picks the module sites from the placed registers. Gates and ties go onto legal
# sites and are fixed from here on, and the detailed placement moves other cells out of their way.
# Flops stay free, on the root net of their domain, so that the tree builder takes them as sinks; the
# clock stage fixes them once the trees exist.
set dbu [$block getDbUnitsPerMicron]
set stream [open [stage_file place sea_layout.txt] w]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
puts $stream "core $core_um"
puts $stream "halo $macro_halo_um"
puts $stream "channel RM_IHPSG13_2P_512x32_c2_bm_bist $data_channel_um"
puts $stream "channel RM_IHPSG13_2P_256x16_c2_bm_bist $status_channel_um"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master in $sram_masters} {
        puts $stream "sram [$inst getName] $master [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]"
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp_* $master]} {
        set domain [lindex [clock_domain $inst] 0]
        if {![regexp {u_clk_(\w+)_mux} $domain -> domain]} {
            flow_error "no clock root found for [$inst getName]"
        }
        puts $stream "register [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $domain"
    }
}
# The corner zones keep the sea out too, since a fixed module under a zone fails the placement check
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $stream "keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]"
}
set link_low 1e30
set link_high -1e30
foreach inst [$block getInsts] {
    if {![string match u_pad_link_* [$inst getName]]} continue
    set box [$inst getBBox]
    set link_low [expr {min($link_low, [$box yMin] / double($dbu))}]
    set link_high [expr {max($link_high, [$box yMax] / double($dbu))}]
}
puts $stream "strip [expr {[lindex $core_um 2] - $spare_link_strip_um}] $link_low [lindex $core_um 2] $link_high"
close $stream
puts [exec python3 scripts/spare_sea.py [stage_file place sea_layout.txt] --reach $spare_design_reach_um \
    --flops $spare_flops --out [stage_file place sea.txt]]
set stream [open [stage_file place sea.txt]]
set sites [split [string trim [read $stream]] "\n"]
close $stream

# Legal sites for a run of cells: the row nearest the given height whose span holds the run, other
# than the row at height taken
proc place_run {cells x y {taken -1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set best NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set start [expr {[$box xMin] + int((round($x * $dbu) - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
        if {$start < [$box xMin] || $start + $width > [$box xMax] || [$box yMin] == $taken} continue
        set distance [expr {abs([$box yMin] - round($y * $dbu))}]
        if {$best eq "NULL" || $distance < [lindex $best 0]} {
            set best [list $distance $row $start]
        }
    }
    if {$best eq "NULL"} { flow_error "no row holds the spare cells near $x $y um" }
    lassign $best distance row start
    set y_row [[$row getBBox] yMin]
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation $start $y_row
        $cell setPlacementStatus FIRM
        incr start [[$cell getMaster] getWidth]
    }
    return $y_row
}

set root_nets [dict create]
foreach root $clock_roots {
    regexp {u_clk_(\w+)_mux} $root -> domain
    dict set root_nets $domain [[[$block findInst $root] findITerm X] getNet]
}
set row_height_um [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_count 0
foreach site $sites {
    set domains [lassign $site name x y]
    set module spare_$name
    set gates {}
    set loads {}
    foreach {kind copies} $spare_gates {
        for {set copy 0} {$copy < $copies} {incr copy} {
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $kind] ${module}_[llength $gates]]
            lappend gates $gate
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
        }
    }
    set flops {}
    set resets {}
    foreach {domain count} $domains {
        for {set copy 0} {$copy < $count} {incr copy} {
            set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] ${module}_flop_[llength $flops]]
            lappend flops $flop
            [$flop findITerm CLK] connect [dict get $root_nets $domain]
            lappend loads [$flop findITerm D]
            lappend resets [$flop findITerm RESET_B]
        }
    }

    # Ties of the module, each within the fanout limit
    set ties {}
    set number 0
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${module}_tielo_$number]
        set net [odb::dbNet_create $block ${module}_tielo_net_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $max_fanout - 1}]] { $iterm connect $net }
        lappend ties $tie
        incr number
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${module}_tiehi_0]
    set net [odb::dbNet_create $block ${module}_tiehi_net_0]
    [$tie findITerm L_HI] connect $net
    foreach iterm $resets { $iterm connect $net }
    lappend ties $tie

    # Two rows of gates and ties, the flops beside them until the detailed placement
    set fixed [concat $gates $ties]
    set half [expr {([llength $fixed] + 1) / 2}]
    set row_y [place_run [lrange $fixed 0 [expr {$half - 1}]] $x $y]
    place_run [lrange $fixed $half end] $x [expr {$row_y / double($dbu) + $row_height_um}] $row_y
    foreach flop $flops {
        $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $flop setPlacementStatus PLACED
    }
    foreach cell $fixed { set_dont_touch [get_cells [$cell getName]] }
    foreach tie $ties { set_dont_touch [get_nets [[[$tie getFirstOutput] getNet] getName]] }
    incr spare_count [expr {[llength $fixed] + [llength $flops]}]
}
puts "SPARES [llength $sites] modules, $spare_count cells"
global_connect

# Shared tie cells
# Synthesis leaves one tie cell for each constant, which reaches some 2,400 SRAM pins (test, bit-mask
# and unused write inputs) and a few registers through buffers. Left to the repair, every pin got a tie
# cell of its own, some 17,000 um2 in all. Here each tie drives up to the fanout limit of neighbouring
# pins, along an SRAM's edge or within a 100 um bin elsewhere, and its net is kept from later repairs.
proc constant_loads {net value buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    if {[llength [$net getBTerms]]} { lappend loads [list port $value] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend buffers $inst
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            set next [expr {[string match sg13g2_inv_* $master] ? !$value : $value}]
            set loads [concat $loads [constant_loads $output $next buffers]]
        } else {
            lappend loads [list $iterm $value]
        }
    }
    return $loads
}

set tie_count 0
set tie_buffers_removed 0
set constant_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && ![string match spare_* [$inst getName]]} {
        lappend constant_ties $inst
    }
}
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
foreach inst $constant_ties {
    set value [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
    set buffers {}
    set loads [constant_loads [[$inst getFirstOutput] getNet] $value buffers]
    if {[lsearch -index 0 $loads port] >= 0} continue
    set groups {}
    foreach load $loads {
        lassign $load iterm load_value
        set owner [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {[[$owner getMaster] getName] in $sram_masters} {
            dict lappend groups "$load_value [$owner getName]" [list $x $iterm]
        } else {
            dict lappend groups "$load_value bin [expr {$x / 100000}] [expr {$y / 100000}]" [list $x $iterm]
        }
    }
    dict for {group members} $groups {
        set master [dict get $tie_masters [lindex $group 0]]
        set pin [expr {[lindex $group 0] ? "L_HI" : "L_LO"}]
        set members [lsort -integer -index 0 $members]
        for {set start 0} {$start < [llength $members]} {incr start $max_fanout} {
            set chunk [lrange $members $start [expr {$start + $max_fanout - 1}]]
            set tie [odb::dbInst_create $block $master tie_shared_$tie_count]
            set tie_net [odb::dbNet_create $block tie_shared_net_$tie_count]
            [$tie findITerm $pin] connect $tie_net
            set sum_x 0
            set sum_y 0
            foreach member $chunk {
                set iterm [lindex $member 1]
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $tie_net
            }
            $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
            $tie setPlacementStatus PLACED
            set_dont_touch [get_nets tie_shared_net_$tie_count]
            incr tie_count
        }
    }
    set cells [concat [list $inst] [lsort -unique $buffers]]
    set nets [lmap cell $cells { [$cell getFirstOutput] getNet }]
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr tie_buffers_removed [llength [lsort -unique $buffers]]
}
puts "TIES [llength $constant_ties] tie cells and $tie_buffers_removed buffers and inverters behind them become $tie_count shared tie cells"
global_connect

# Clock gates beside their registers
# The placer leaves clock nets out, so a gate follows its enable logic alone and can land a few
# hundred microns from the registers that it clocks. Each gate moves to the middle of its registers,
# which keeps its branch of the tree short and lets the tree clock it later.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        flow_error "clock gate [$inst getName] clocks no register"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Checks and figures
check_constraints $async_inputs
estimate_parasitics -placement
report_scene_slacks place
report_stage place
save_stage place
