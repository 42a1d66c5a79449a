# Scan insertion on the database: flop swap, chain stitching by location, lockup latches
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_inputs {u_pad_hit0_data_0 u_pad_hit1_data_0 u_pad_hit3_data_0 u_pad_hit4_data_0}
set scan_outputs {g_scan_out\[0\].u_scan_out_mux/u_mux g_scan_out\[1\].u_scan_out_mux/u_mux
                  g_scan_out\[2\].u_scan_out_mux/u_mux g_scan_out\[3\].u_scan_out_mux/u_mux}

# Clock roots in the order that the chains visit them: the bunch domain sits by the hit pads
# on the west and south, the core in the middle and the link by the east pads.
set clock_roots {u_clk_bunch_mux/u_mux u_clk_spi_mux/u_mux u_clk_core_mux/u_mux u_clk_link_mux/u_mux}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# The root mux that clocks a flop, and whether the clock arrives inverted on the way
proc clock_domain {inst} {
    global clock_roots
    set net [pin_net $inst CLK]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set name [$source getName]
        if {$name in $clock_roots} { return [list $name $inverted] }
        set master [[$source getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { incr inverted; set net [pin_net $source A] }
            sg13g2_buf_* { set net [pin_net $source A] }
            sg13g2_*lgcp_* { set net [pin_net $source CLK] }
            default { break }
        }
    }
    return [list none 0]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Every flop takes its scan twin in place: a new cell of the twin takes over the pins and the name.
# The new pins join scan_en and, for now, nothing else.
proc swap_scan_flops {} {
    global scan_twins
    set block [ord::get_db_block]
    set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
        set scan [odb::dbInst_create $block $twin scan_twin_[$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        connect_pin $scan SCE $enable_net
    }
    puts "SCAN swapped [llength $flops] flops"
    return [llength $flops]
}

# Serpentine order in bands of 40 um, so that neighbours in a chain are neighbours on the die
proc location_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 40000}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Names keep the netlist's escapes, as in meta\[2\], so the bracket may follow a backslash
proc is_first_stage {inst} {
    return [regexp {(^|/|\.)meta(\$|\\?\[|$)} [$inst getName]]
}

# A synchronizer's first stage must drive only its second stage, and the scan pin of the next flop of
# its own clock. So no run of one domain in a chain ends on one, where a lockup latch, another clock's
# flop or the scan output would follow.
proc last_not_first_stage {part} {
    if {[llength $part] < 2} { return $part }
    set end [expr {[llength $part] - 1}]
    while {$end > 0 && [is_first_stage [lindex $part $end]]} { incr end -1 }
    return [concat [lrange $part 0 [expr {$end - 1}]] [lrange $part [expr {$end + 1}] end] [list [lindex $part $end]]]
}

# Each domain's flops, in location order, are shared out evenly among the chains, so that every chain
# runs from the hit pads through the bunch, SPI and core domains to the link domain by the east pads.
# Falling-edge flops lead every chain, since a rising edge ahead of them would pass its data straight on.
proc stitch_scan_chains {chain_count report} {
    global scan_inputs scan_outputs clock_roots
    set block [ord::get_db_block]

    set by_domain {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set domain [clock_domain $inst]
        if {[lindex $domain 0] eq "none"} {
            flow_error "no clock root found for [$inst getName]"
        }
        dict lappend by_domain $domain $inst
    }

    set chains [lrepeat $chain_count {}]
    set domain_of {}
    foreach inverted {1 0} {
        foreach root $clock_roots {
            set key [list $root $inverted]
            if {![dict exists $by_domain $key]} continue
            set ordered [location_order [dict get $by_domain $key]]
            set total [llength $ordered]
            for {set index 0} {$index < $chain_count} {incr index} {
                set part [lrange $ordered [expr {$index * $total / $chain_count}] [expr {($index + 1) * $total / $chain_count - 1}]]
                set part [last_not_first_stage $part]
                foreach inst $part { dict set domain_of $inst $key }
                lset chains $index [concat [lindex $chains $index] $part]
            }
        }
    }

    set file [open $report w]
    set latch_count 0
    foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
        set net [[[$block findInst $scan_in] findITerm p2c] getNet]
        set previous {}
        puts -nonewline $file "chain $scan_in"
        foreach inst $chain {
            set domain [dict get $domain_of $inst]
            # A lockup latch at each change of clock, but after a falling-edge flop, which already hands over half a cycle early
            set previous_domain [expr {$previous eq "" ? "" : [dict get $domain_of $previous]}]
            if {$previous ne "" && $previous_domain ne $domain && !([lindex $previous_domain 1] && ![lindex $domain 1])} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$latch_count]
                set latch_net [odb::dbNet_create $block scan_lockup_net_$latch_count]
                connect_pin $latch D $net
                connect_pin $latch GATE_N [pin_net $previous CLK]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$latch_count]
                set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$latch_count]
                connect_pin $tie L_HI $tie_net
                connect_pin $latch RESET_B $tie_net
                connect_pin $latch Q $latch_net
                lassign [$previous getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                set net $latch_net
                puts -nonewline $file " lockup:[$latch getName]"
                incr latch_count
            }
            connect_pin $inst SCD $net
            set net [pin_net $inst Q]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_q_[$inst getId]]
                connect_pin $inst Q $net
            }
            puts -nonewline $file " [$inst getName]:[lindex $domain 0]:[lindex $domain 1]"
            set previous $inst
        }
        puts $file " end:$scan_out"
        connect_pin [$block findInst $scan_out] A1 $net
    }
    close $file

    set lengths [lmap chain $chains { llength $chain }]
    puts "SCAN chains of $lengths flops, $latch_count lockup latches"
    return $lengths
}

# Chain order against the clock tree
# Placement stitched each chain by location before the tree existed, so a hop often goes from one leaf
# cluster to a neighbour that the tree clocks later, and every such hop needs hold cells. Once the tree
# stands, each run of one domain is regrouped by leaf net, and within a window of neighbouring leaves
# the later-clocked leaf goes first, so that shift data runs from later to earlier clocks. Only the hop
# between windows can still go to a later leaf. The run's last flop stays last, since the lockup latch
# or scan output behind it and the synchronizer rule depend on it.
proc leaf_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Hops of a run into a leaf clocked over 10 ps later
proc later_hops {insts} {
    set count 0
    set previous {}
    foreach inst $insts {
        set arrival [leaf_arrival $inst]
        if {$previous ne "" && $arrival > $previous + 0.01} { incr count }
        set previous $arrival
    }
    return $count
}

proc reorder_scan_chains {chains_in chains_out window} {
    set block [ord::get_db_block]
    set stream [open $chains_in]
    set chains [split [string trim [read $stream]] "\n"]
    close $stream

    set rewired 0
    set later_hops_before 0
    set later_hops_after 0
    set output [open $chains_out w]
    foreach chain $chains {
        set entries [split [string trim $chain] " "]
        set runs {}
        set run {}
        set run_domain {}
        foreach entry $entries {
            set words [split $entry :]
            if {[llength $words] == 3} {
                set domain [lrange $words 1 2]
                if {[llength $run] && $domain ne $run_domain} {
                    lappend runs $run
                    set run {}
                }
                lappend run $entry
                set run_domain $domain
            } else {
                if {[llength $run]} { lappend runs $run }
                set run {}
                lappend runs [list $entry]
            }
        }
        if {[llength $run]} { lappend runs $run }

        set reordered {}
        foreach run $runs {
            if {[llength $run] < 3 || [llength [split [lindex $run 0] :]] != 3} {
                set reordered [concat $reordered $run]
                continue
            }
            set insts [lmap entry $run { $block findInst [lindex [split $entry :] 0] }]
            set last [lindex $insts end]
            set leaves {}
            set arrival {}
            foreach inst [lrange $insts 0 end-1] {
                set leaf [[pin_net $inst CLK] getName]
                dict lappend leaves $leaf $inst
                if {![dict exists $arrival $leaf]} { dict set arrival $leaf [leaf_arrival $inst] }
            }
            set leaf_order [dict keys $leaves]
            set order {}
            for {set start 0} {$start < [llength $leaf_order]} {incr start $window} {
                set part [lrange $leaf_order $start [expr {$start + $window - 1}]]
                set keyed [lmap leaf $part { list [dict get $arrival $leaf] $leaf }]
                foreach entry [lsort -real -decreasing -index 0 $keyed] {
                    set order [concat $order [dict get $leaves [lindex $entry 1]]]
                }
            }
            lappend order $last

            set input_net [pin_net [lindex $insts 0] SCD]
            set previous_net $input_net
            foreach inst $order {
                if {[pin_net $inst SCD] ne $previous_net} {
                    connect_pin $inst SCD $previous_net
                    incr rewired
                }
                set previous_net [pin_net $inst Q]
            }
            incr later_hops_before [later_hops $insts]
            incr later_hops_after [later_hops $order]
            set domain [lrange [split [lindex $run 0] :] 1 2]
            set reordered [concat $reordered [lmap inst $order { join [concat [list [$inst getName]] $domain] : }]]
        }
        puts $output [join $reordered " "]
    }
    close $output

    # Buffers that fed only scan pins are left without loads
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            if {$net ne "NULL" && [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    puts "SCAN reordered by leaf clock: $rewired scan pins rewired, hops to a later leaf $later_hops_before before and $later_hops_after after, $removed buffers without loads removed"
}
