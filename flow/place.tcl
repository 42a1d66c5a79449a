# Placement: scan flops, chains by location, spare cells, timing-driven placement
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

# Spare cells for a later change
# They sit beside the supervisor and the framer, where the trailer logic lives, and are made after
# the first placement so that they land where that logic is.
set spare_kinds {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_mux2_1 2 sg13g2_xor2_1 2
                 sg13g2_a21oi_1 2 sg13g2_dfrbpq_1 4}
foreach unit {supervisor framer} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {![string match "*u_$unit*" [$inst getName]] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        flow_error "no placed cell of u_$unit to put the spares beside"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set number 0
    foreach {kind copies} $spare_kinds {
        set master [[ord::get_db] findMaster $kind]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set spare [odb::dbInst_create $block $master spare_${unit}_$number]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${unit}_tie_$number]
            set tie_net [odb::dbNet_create $block spare_${unit}_tie_net_$number]
            [$tie findITerm L_LO] connect $tie_net
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            foreach cell [list $spare $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            # Spare gates keep their place and size; spare flops stay free, since a fixed flop stops the tree builder.
            if {![string match *dfrbp* $kind]} {
                set_dont_touch [get_cells [$spare getName]]
            }
            incr number
        }
    }
    puts "SPARES $number cells beside u_$unit"
}
global_connect

# Timing-driven placement
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density -incremental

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
report_stage place
save_stage place
