# Clock trees, SRAM clock pins on the register trees, timing repair at both corners
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/scan.tcl

read_db [stage_file place odb]
read_constraints constraints/func.sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Clock nets from the four root muxes down through clock gates and inverters
# Trees start at the mux outputs: traced from the clk_core pad, the tree builder would take the
# test inputs of the other muxes as part of clk_core and balance every domain as one.
set clock_roots {u_clk_core_mux/u_mux u_clk_bunch_mux/u_mux u_clk_link_mux/u_mux u_clk_spi_mux/u_mux}

proc root_net {root} {
    return [[[[ord::get_db_block] findInst $root] findITerm X] getNet]
}

proc clock_nets {roots} {
    set pending [lmap root $roots { root_net $root }]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [$net getName] in $found} continue
        lappend found [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[string match sg13g2_inv_* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# SRAM clock pins leave the root nets while the trees are built
# The tree builder would give the twelve SRAMs a macro tree of their own, clocked well before the
# registers that they talk to. They are hung on leaves of the register trees afterwards instead.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Trees
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks. Without a
# skew bound the tree builder trades skew for setup slack, which costs hold buffers and port skew.
# The nets behind the clock gates are built first. The root trees then see each gate's clock pin
# with the delay of its subtree and clock it that much earlier, so that the gated registers of the
# trigger FIFO and the gearbox are clocked with the rest of their domain.
set root_nets [lmap root $clock_roots { [root_net $root] getName }]
set gated_nets {}
foreach net [clock_nets $clock_roots] {
    if {$net ni $root_nets} { lappend gated_nets $net }
}
puts "CLOCK [llength $gated_nets] gated nets built ahead of the roots $root_nets"

clock_tree_synthesis -clk_nets $gated_nets -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 120 {*}[tree_skew_options $clock_max_skew_ns]
clock_tree_synthesis -clk_nets $root_nets -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}[tree_skew_options $clock_max_skew_ns]

# Spare flops are sinks of the trees now, and keep their places and cells from here on
set spare_flops_fixed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    incr spare_flops_fixed
}
puts "CLOCK $spare_flops_fixed spare flops fixed on the trees"

# Leaf nets of one root: nets behind buffers alone that reach register clock pins
proc leaf_nets {root_name} {
    set pending [list $root_name]
    set leaves {}
    set block [ord::get_db_block]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        set register_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[[$inst getFirstOutput] getNet] getName]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr register_sinks
            }
        }
        if {$register_sinks} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getAvgXY] }
    }
    return {}
}

# Nets of a tree, from its root net down through buffers
proc tree_nets {root_name} {
    set block [ord::get_db_block]
    set pending [list [$block findNet $root_name]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $nets
}

# Clock arrival at a net's driver in ns: the latest at the slow corner, the earliest at the fast one
proc driver_arrival {net corner} {
    set driver [driver_of $net]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Each SRAM clock pin joins a net of its own tree, within reach and with room under the fanout limit,
# whose clock leads the leaf that it would otherwise take by the port's lead at both corners. On a
# leaf the SRAM was clocked 0.14 to 0.21 ns after the registers that feed it, against a hold
# requirement on the write data of 0.37 ns at the fast corner and 0.99 ns at the slow one, so every
# address and data pin needed hold cells. Of the nets that lead by enough at both corners the one
# that leads least is taken, since the lead costs setup. The write port has a whole bunch clock
# period of setup slack, and the read port gets its read data out sooner, on the chip's tightest
# paths, while its address has some 5 ns to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $sram_clocks {
    lassign $entry iterm root_name
    set port [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf NULL
    set leaf_distance 1e30
    foreach net [leaf_nets $root_name] {
        if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
        lassign [driver_location $net] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq "NULL"} {
        flow_error "no leaf of $root_name has room for [[$iterm getInst] getName]/$port"
    }
    set best NULL
    set best_cost 1e30
    foreach net [tree_nets $root_name] {
        if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
        lassign [driver_location $net] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $sram_clock_reach_um * 1000} continue
        set shortfall 0.0
        set excess 0.0
        foreach corner {slow fast} {
            set lead [expr {[driver_arrival $leaf $corner] - [driver_arrival $net $corner]}]
            set wanted [dict get $sram_clock_lead_ns $port $corner]
            set shortfall [expr {$shortfall + max(0.0, $wanted - $lead)}]
            set excess [expr {$excess + max(0.0, $lead - $wanted)}]
        }
        set cost [expr {100.0 * $shortfall + $excess + $distance * 1e-7}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        set best $leaf
        set best_distance $leaf_distance
    }
    set leads [lmap corner {slow fast} { format %.3f [expr {[driver_arrival $leaf $corner] - [driver_arrival $best $corner]}] }]
    $iterm connect $best
    puts [format "CLOCK %s/%s on %s, %.0f um from its driver, ahead of the leaf by %s ns at the slow and fast corners" \
        [[$iterm getInst] getName] $port [$best getName] [expr {$best_distance / 1000.0}] [join $leads " and "]]
}

# Drivers of the nets that took SRAM clock pins
# The tree builder sized each buffer for its own sinks, and the SRAM clock pins join afterwards, up
# to 600 um away and with the largest pin loads on the trees. Three 1024x32 read clock pins on one
# buf_4 net came out at 0.63 ns at the slow corner, over the macro's 0.595 ns limit, so every such
# net gets the largest buffer as its driver.
set sram_clock_nets [lsort -unique [lmap entry $sram_clocks { [[lindex $entry 0] getNet] getName }]]
foreach name $sram_clock_nets {
    set inst [[driver_of [$block findNet $name]] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
    replace_cell [$inst getName] sg13g2_buf_16
    puts "CLOCK [$inst getName] from $master to sg13g2_buf_16 for the SRAM clock pins on $name"
}

# SPI tree delay
# In the test modes the clk_core pad drives every tree, and the SPI tree of some 60 registers comes
# out over 1 ns earlier than the rest, beyond the port skew allowed at a 40 ns period. A short chain
# of buffers after the SPI root mux brings it nearer. It costs nothing in operation, where clk_spi
# is asynchronous to the other clocks.
set spi_mux [$block findInst u_clk_spi_mux/u_mux]
set spi_tree_net [root_net u_clk_spi_mux/u_mux]
set mux_output [$spi_mux findITerm X]
$mux_output disconnect
set net [odb::dbNet_create $block spi_clock_delay_net_0]
$mux_output connect $net
lassign [$spi_mux getLocation] x y
for {set index 1} {$index <= $spi_clock_delay_buffers} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spi_clock_delay_$index]
    [$buffer findITerm A] connect $net
    if {$index < $spi_clock_delay_buffers} {
        set net [odb::dbNet_create $block spi_clock_delay_net_$index]
    } else {
        set net $spi_tree_net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Test clock delay of the short trees
# In the test modes the link tree of 36 registers is clocked 1.2 ns (slow) and 0.47 ns (fast) before
# the core and bunch trees, and the SPI tree still 0.7 and 0.3 ns before, so every path from them
# into the core needed hold cells in capture mode. Delay cells on the mux input that carries the test
# clock bring them level in the test modes alone, and leave the functional clocks as they are.
set test_clock_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
dict for {mux cells} $test_clock_delay_cells {
    set mux_inst [$block findInst $mux]
    set test_input NULL
    foreach iterm [$mux_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $test_clock_net} { set test_input $iterm }
    }
    if {$test_input eq "NULL"} { flow_error "$mux has no input on the test clock" }
    set prefix [string map {/ _} [lindex [split $mux /] 0]]_test_delay
    lassign [$mux_inst getLocation] x y
    set net $test_clock_net
    for {set index 1} {$index <= $cells} {incr index} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $test_clock_delay_master] ${prefix}_$index]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$cell findITerm X] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    $test_input disconnect
    $test_input connect $net
}
global_connect

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Chains against the leaf clusters
file mkdir [file dirname [stage_file clock chains]]
reorder_scan_chains [stage_file place chains] [stage_file clock chains] $scan_reorder_window
estimate_parasitics -placement

# Timing repair
# Hold is repaired at both corners and in every mode with a margin, since the SRAMs' hold tables
# leave little room.
repair_design
repair_timing -setup
read_test_modes
estimate_parasitics -placement
repair_hold $hold_margin_ns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slacks clock
report_stage clock
save_stage clock
