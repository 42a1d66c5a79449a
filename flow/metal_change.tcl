# Metal-only change on the late change's routed database
# The change list (scripts/metal_cones.py) holds the changed registers and their cones, mapped onto the
# masters of the spare cells. Each cell takes the nearest free spare of its master, the nets are joined
# again and only the touched nets are routed. No instance is created, removed, moved or resized.
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/scan.tcl

read_db [stage_file late/final odb]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $extraction_rules
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_test_modes

set stream [open $::env(CHANGE_LIST)]
set change [string trim [read $stream]]
close $stream

if {[info exists ::env(SPARE_REACH_UM)] && $::env(SPARE_REACH_UM) ne ""} {
    set metal_spare_reach_um $::env(SPARE_REACH_UM)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($metal_spare_reach_um * $dbu)}]

# Start state of every instance, fill cells included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "METAL start: [dict size $start_cells] instances, spare reach $metal_spare_reach_um um"

proc change_error {message} {
    flow_error "metal change: $message"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [inst_center [$iterm getInst]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# Clock pins by master and pin, from the Liberty
set clock_pins [dict create]
proc is_clock_pin {iterm} {
    global clock_pins
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $clock_pins $key]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        dict set clock_pins $key [expr {$port ne "" && [get_property $port is_clock]}]
    }
    return [dict get $clock_pins $key]
}

# Spare cells
# A tie cell of the sea is a spare with no inputs. A spare is free while its outputs are open and
# every input but a flop's clock sits on a net that such a tie cell drives.
proc is_tie {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

proc is_spare_tie {inst} {
    return [expr {[string match spare_* [$inst getName]] && [is_tie $inst]}]
}

proc on_spare_tie {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [is_spare_tie [$driver getInst]]}]
}

proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [is_spare_tie $inst]} { return 0 }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
        if {![$iterm isInputSignal] || [is_clock_pin $iterm]} continue
        incr inputs
        if {![on_spare_tie [$iterm getNet]]} { return 0 }
    }
    return [expr {$inputs > 0}]
}

# Spares are named spare_<region>_<module>_...
proc spare_region {name} {
    if {[regexp {^spare_(.+?)_\d+(_|$)} $name -> region]} { return $region }
    return other
}

proc domain_label {domain} {
    lassign $domain root inverted
    regsub {^u_(.*)_mux/u_mux$} $root {\1} label
    return [expr {$inverted % 2 ? "$label inverted" : $label}]
}

set free_spares [dict create]
set spare_domain [dict create]
foreach inst [$block getInsts] {
    if {![is_free_spare $inst]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
    if {[[$inst getMaster] isSequential]} {
        dict set spare_domain [$inst getName] [clock_domain $inst]
    }
}

proc report_spares {title} {
    global free_spares spare_domain
    set gates [dict create]
    set flops [dict create]
    dict for {master insts} $free_spares {
        foreach inst $insts {
            set name [$inst getName]
            set region [spare_region $name]
            dict incr gates $region 0
            if {[dict exists $spare_domain $name]} {
                dict incr flops "$region [list [domain_label [dict get $spare_domain $name]]]"
            } else {
                dict incr gates $region
            }
        }
    }
    puts "METAL free spares $title"
    puts [format "  %-24s %6s  %s" region gates "flops by domain"]
    foreach region [lsort [dict keys $gates]] {
        set domains {}
        dict for {key count} $flops {
            lassign $key flop_region domain
            if {$flop_region eq $region} { lappend domains "$domain $count" }
        }
        puts [format "  %-24s %6d  %s" $region [dict get $gates $region] [join $domains ", "]]
    }
}
report_spares "before the change"

# Nearest free spare of a master to a point, of one clock domain for flops
proc nearest_spare {master point domain} {
    global free_spares spare_domain
    set best NULL
    set best_distance -1
    if {![dict exists $free_spares $master]} { return [list NULL -1] }
    foreach inst [dict get $free_spares $master] {
        if {$domain ne "" && [dict get $spare_domain [$inst getName]] ne $domain} continue
        set spare_distance [distance $point [inst_center $inst]]
        if {$best eq "NULL" || $spare_distance < $best_distance} {
            set best $inst
            set best_distance $spare_distance
        }
    }
    return [list $best $best_distance]
}

proc take_spare {inst} {
    global free_spares
    set master [[$inst getMaster] getName]
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $inst]
}

# Registers of the change are found by name, or by the net on their output where the late change
# put them on a spare
proc find_register {name} {
    global block change
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    set outputs [dict get $change outputs]
    if {[dict exists $outputs $name]} {
        set net [$block findNet [dict get $outputs $name]]
        if {$net ne "NULL" && [driver_of $net] ne "NULL"} { return [[driver_of $net] getInst] }
    }
    change_error "no register $name in the database"
}

# Items of the change: mapped cells and new registers take spares, changed registers stay
set items {}
set net_users [dict create]
foreach cell [dict get $change cells] {
    lappend items [dict create name [dict get $cell name] master [dict get $cell master] pins [dict get $cell pins] \
        kind cell inst NULL domain ""]
}
foreach register [dict get $change registers] {
    set item [dict create name [dict get $register name] master [dict get $register master] \
        pins [dict get $register pins] inst NULL domain ""]
    if {[dict get $register new]} {
        set like [find_register [dict get $register like]]
        dict set item kind new_register
        dict set item like $like
        dict set item domain [clock_domain $like]
        if {[lindex [dict get $item domain] 0] eq "none"} {
            change_error "[$like getName], which new register [dict get $register name] is clocked like, has no traceable clock root"
        }
    } else {
        dict set item kind register
        dict set item inst [find_register [dict get $register name]]
    }
    lappend items $item
}
set index 0
foreach item $items {
    dict for {pin spec} [dict get $item pins] {
        if {[dict exists $spec new]} { dict lappend net_users [dict get $spec new] $index }
    }
    incr index
}

# Middle of the placed pins that an item connects to. A frozen net of more than 16 pins counts with its
# driver alone, and clock and reset pins of new registers do not pull.
proc item_center {index} {
    global items net_users block
    set item [lindex $items $index]
    set self [dict get $item inst]
    set points {}
    dict for {pin spec} [dict get $item pins] {
        if {[dict exists $spec frozen]} {
            set net [$block findNet [dict get $spec frozen]]
            if {$net eq "NULL"} { change_error "no net [dict get $spec frozen] in the database" }
            set iterms [$net getITerms]
            if {[llength $iterms] > 16} {
                set iterms [lsearch -all -inline -not -exact [list [driver_of $net]] NULL]
            }
            foreach iterm $iterms {
                if {[$iterm getInst] ne $self} { lappend points [pin_center $iterm] }
            }
        } elseif {[dict exists $spec new]} {
            foreach other [dict get $net_users [dict get $spec new]] {
                set inst [dict get [lindex $items $other] inst]
                if {$other != $index && $inst ne "NULL"} { lappend points [inst_center $inst] }
            }
        }
    }
    if {![llength $points]} { return {} }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Order of the items
# Cells in the cone of a register on the core clock take their spares first, so that the nearest
# spares go to the paths with the least time, and the bunch and SPI domains' slower paths take
# what is left. The cone is followed back from each register's inputs over the new nets.
set net_driver [dict create]
set index 0
foreach item $items {
    dict for {pin spec} [dict get $item pins] {
        if {[dict exists $spec new] && $pin in {X Y Q Q_N}} { dict set net_driver [dict get $spec new] $index }
    }
    incr index
}
set on_core [dict create]
set index 0
foreach item $items {
    if {[dict get $item kind] ne "cell"} {
        set domain [expr {[dict get $item kind] eq "register" ? [clock_domain [dict get $item inst]] : [dict get $item domain]}]
        if {[lindex $domain 0] eq "u_clk_core_mux/u_mux"} {
            set cone [list $index]
            while {[llength $cone]} {
                set cone [lassign $cone member]
                dict for {pin spec} [dict get [lindex $items $member] pins] {
                    if {![dict exists $spec new] || $pin in {X Y Q Q_N}} continue
                    set net [dict get $spec new]
                    if {![dict exists $net_driver $net]} continue
                    set driver [dict get $net_driver $net]
                    if {![dict exists $on_core $driver]} {
                        dict set on_core $driver 1
                        lappend cone $driver
                    }
                }
            }
        }
    }
    incr index
}

# Spares for the cells and new registers
# Items whose neighbours are placed go first, and those that touch only other items follow them. An
# item that finds no spare in reach is noted and the rest go on, so that one run lists every such item.
set pending {}
foreach first {1 0} {
    set index 0
    foreach item $items {
        if {[dict get $item kind] ne "register" && [dict exists $on_core $index] == $first} { lappend pending $index }
        incr index
    }
}
puts "METAL [dict size $on_core] items in the cones of core-clock registers take their spares first"
set taken {}
set unplaced {}
while {[llength $pending]} {
    set left {}
    foreach index $pending {
        set center [item_center $index]
        if {$center eq ""} {
            lappend left $index
            continue
        }
        set item [lindex $items $index]
        set master [dict get $item master]
        lassign [nearest_spare $master $center [dict get $item domain]] spare spare_distance
        if {$spare eq "NULL" || $spare_distance > $reach} {
            set where [expr {$spare eq "NULL" ? "none is free" : "the nearest is [um $spare_distance] um away"}]
            set domain [expr {[dict get $item domain] eq "" ? "" : " of [domain_label [dict get $item domain]]"}]
            lappend unplaced "no free $master$domain within $metal_spare_reach_um um of the neighbours of [dict get $item name] ($where)"
            puts "METAL [lindex $unplaced end]"
            continue
        }
        take_spare $spare
        lset items $index [dict replace $item inst $spare]
        set domain [expr {[dict get $item domain] eq "" ? "" : " [domain_label [dict get $item domain]]"}]
        puts [format "METAL take %-28s %-22s for %-28s %7s um%s" [$spare getName] $master [dict get $item name] [um $spare_distance] $domain]
        lappend taken [list [$spare getName] $master [dict get $item name] [um $spare_distance]]
    }
    if {[llength $left] == [llength $pending]} {
        if {[llength $unplaced]} break
        change_error "[llength $left] items have no placed neighbour, e.g. [dict get [lindex $items [lindex $left 0]] name]"
    }
    set pending $left
}
if {[llength $unplaced]} {
    change_error "[llength $unplaced] of [llength $items] items find no spare and [llength $pending] more wait on them, the first: [lindex $unplaced 0]"
}

# Connections
# The router follows the edits from here, so that only the touched nets are routed again.
global_route -start_incremental
set touched_nets {}
set to_route {}
set created_nets {}
set new_loads [dict create]

proc change_net {spec} {
    global block
    if {[dict exists $spec frozen]} {
        set net [$block findNet [dict get $spec frozen]]
        if {$net eq "NULL"} { change_error "no net [dict get $spec frozen] in the database" }
        return $net
    }
    set net [$block findNet [dict get $spec new]]
    if {$net eq "NULL"} { set net [new_net [dict get $spec new]] }
    return $net
}

proc new_net {name} {
    global block created_nets
    lappend created_nets $name
    return [odb::dbNet_create $block $name]
}

# A pin onto a net. The protection of the spares and of the sea's tie nets is lifted for the edit alone.
proc attach {inst pin net} {
    global touched_nets to_route new_loads
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { change_error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq $net} { return $old }
    set guarded [lsearch -all -inline -not -exact [list $inst $old $net] NULL]
    set kept [lmap object $guarded { $object isDoNotTouch }]
    foreach object $guarded { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        lappend touched_nets [$old getName]
        lappend to_route [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $guarded flag $kept { $object setDoNotTouch $flag }
    lappend touched_nets [$net getName]
    lappend to_route [$net getName]
    if {[$iterm isInputSignal]} { dict lappend new_loads [$net getName] [list [$inst getName] $pin] }
    return $old
}

# Buffer masters, from the Liberty
set buffer_masters [dict create]
proc is_buffer {inst} {
    global buffer_masters
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set buffer_masters $master [expr {$cell ne "" && [$cell is_buffer]}]
    }
    return [dict get $buffer_masters $master]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# The net of a buffer tree, from the root that drives a given net, that is nearest to a point and has
# room under the fanout limit. A new register's reset joins its like register's reset tree this way.
proc tree_net {net point} {
    global max_fanout
    set root $net
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $root]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set root [$input getNet]
    }
    set best $net
    set best_distance -1
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending candidate]
        set driver [driver_of $candidate]
        if {$driver ne "NULL" && [load_count $candidate] < $max_fanout} {
            set candidate_distance [distance $point [pin_center $driver]]
            if {$best_distance < 0 || $candidate_distance < $best_distance} {
                set best $candidate
                set best_distance $candidate_distance
            }
        }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $best
}

set old_inputs {}
foreach item $items {
    set inst [dict get $item inst]
    dict for {pin spec} [dict get $item pins] {
        if {[dict exists $spec like_pin]} {
            # A new register keeps the clock of its spare, which is of the like register's domain. Its
            # reset joins the like register's reset tree, unless that is a tie too.
            if {$pin ne "RESET_B"} continue
            set reset [[[dict get $item like] findITerm $pin] getNet]
            set driver [driver_of $reset]
            if {$driver ne "NULL" && [is_tie [$driver getInst]]} continue
            attach $inst $pin [tree_net $reset [inst_center $inst]]
            continue
        }
        set old [attach $inst $pin [change_net $spec]]
        if {[dict get $item kind] eq "register" && $old ne "NULL"} { lappend old_inputs [$old getName] }
    }
}

# Cells whose output lost its last load stay in place, since none may be removed
set unloaded 0
foreach name [lsort -unique $old_inputs] {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} { incr unloaded }
}
puts "METAL [llength $taken] spares taken, $unloaded old input nets left without loads"

# Routes of the nets touched since the last route only
# The output net of each new register takes the register's name, so that sign-off and the reports
# find the register by its name while its cell keeps the spare's
foreach item $items {
    if {[dict get $item kind] ne "new_register"} continue
    set net [[[dict get $item inst] findITerm Q] getNet]
    regsub {\$_\w+$} [dict get $item name] {} name
    set name [string map {\\ {}} $name]
    if {$net eq "NULL" || [$block findNet $name] ne "NULL"} {
        change_error "cannot give the output net of [dict get $item name] its name"
    }
    $net rename $name
}

# Antennas are cured with metal bridges alone, since the change may add no diode
proc route_touched {} {
    global to_route block
    foreach name [lsort -unique $to_route] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set to_route {}
    global_route -end_incremental
    detailed_route -output_drc [stage_file metal/final route_drc.rpt] -verbose 1 -bridge_antennas
}
file mkdir [file dirname [stage_file metal/final odb]]
route_touched

# Timing sees the routed wires through a parasitics file at each corner, with sign-off's capacitance
# factor, so that a slew, load or hold that sign-off finds short is repaired here too
proc load_routed_parasitics {} {
    read_routed_wires [file dirname [stage_file metal/final spef]]
}

# Slew, load and fanout of the touched nets, as pin, check, limit and net
proc electrical_faults {} {
    global touched_nets block
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set faults {}
    set check ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit]} continue
        set split [string last / $pin_name]
        if {$split < 0} continue
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getName] in $touched_nets} {
            lappend faults [list $pin_name $check $limit [$net getName]]
        }
    }
    return [lsort -unique $faults]
}

# Endpoints of the change: every pin of a changed or new register that the change joined, clocks aside
set endpoints {}
foreach item $items {
    if {[dict get $item kind] eq "cell"} continue
    set inst [dict get $item inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_clock_pin $iterm] && [[$iterm getMTerm] getName] in [dict keys [dict get $item pins]]} {
            lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

proc endpoint_slack {pin_name min_max} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { change_error "timing finds no pin $pin_name" }
    set slack [get_property $pin slack_$min_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# Repair of the new nets, with free spares alone
# A load that misses hold gets a spare delay cell in front of it. A touched net over its slew, load or
# fanout limit gets a spare buffer beside its driver, which takes over the loads that the change gave
# it (all of its loads where the net is new), and for fanout as many more of the nearest as the limit
# needs.
proc nearest_repair_spare {master point what} {
    global reach metal_spare_reach_um
    lassign [nearest_spare $master $point ""] spare spare_distance
    if {$spare eq "NULL" || $spare_distance > $reach} {
        change_error "no free $master within $metal_spare_reach_um um to repair $what"
    }
    take_spare $spare
    puts "METAL take [$spare getName] $master to repair $what, [um $spare_distance] um away"
    return $spare
}

# Input and output pin of a buffer or delay cell
proc buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [[$iterm getMTerm] getName] }
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    return [list $input $output]
}

proc split_pin {pin_name} {
    global block
    set split [string last / $pin_name]
    return [list [$block findInst [string range $pin_name 0 [expr {$split - 1}]]] [string range $pin_name [expr {$split + 1}] end]]
}

set repair_count 0
for {set round 1} {1} {incr round} {
    load_routed_parasitics
    set faults [electrical_faults]
    set hold_faults {}
    foreach pin_name $endpoints {
        set slack [endpoint_slack $pin_name min]
        if {$slack < $routed_hold_margin_ns} { lappend hold_faults [list $pin_name hold $slack] }
    }
    puts "METAL check round $round: [llength $faults] slew, load or fanout faults, [llength $hold_faults] hold faults on the change"
    foreach fault [concat $faults $hold_faults] {
        puts "  [join $fault "  "]"
    }
    if {![llength $faults] && ![llength $hold_faults]} break
    if {$round > 3} {
        change_error "still [llength $faults] electrical and [llength $hold_faults] hold faults after repair"
    }

    global_route -start_incremental
    foreach fault $hold_faults {
        lassign $fault pin_name check slack
        lassign [split_pin $pin_name] inst pin
        set net [[$inst findITerm $pin] getNet]
        set delay [nearest_repair_spare $metal_hold_cell [inst_center $inst] "hold at $pin_name ([format %.3f $slack] ns)"]
        incr repair_count
        set delayed [new_net metal_repair_net_$repair_count]
        lassign [buffer_pins $delay] input output
        attach $delay $input $net
        attach $delay $output $delayed
        attach $inst $pin $delayed
    }
    set repaired {}
    foreach fault $faults {
        lassign $fault pin_name check limit name
        if {$name in $repaired} continue
        lappend repaired $name
        set net [$block findNet $name]
        set driver [driver_of $net]
        if {$driver eq "NULL"} { change_error "net $name has a $check fault and no driver to buffer" }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
        }
        set moved $loads
        if {$name ni $created_nets && [dict exists $new_loads $name]} {
            set moved {}
            foreach load [dict get $new_loads $name] {
                if {$load in $loads} { lappend moved $load }
            }
        }
        set buffer [nearest_repair_spare $metal_repair_buffer [pin_center $driver] "the $check of $name"]
        if {$check eq "fanout"} {
            set needed [expr {[llength $loads] - int($limit) + 1}]
            set others {}
            foreach load $loads {
                if {$load in $moved} continue
                lassign $load load_inst load_pin
                lappend others [list [distance [inst_center $buffer] [pin_center [[$block findInst $load_inst] findITerm $load_pin]]] $load]
            }
            foreach entry [lsort -integer -index 0 $others] {
                if {[llength $moved] >= $needed} break
                lappend moved [lindex $entry 1]
            }
        }
        incr repair_count
        set buffered [new_net metal_repair_net_$repair_count]
        lassign [buffer_pins $buffer] input output
        attach $buffer $input $net
        attach $buffer $output $buffered
        foreach load $moved {
            attach [$block findInst [lindex $load 0]] [lindex $load 1] $buffered
        }
    }
    route_touched
}

foreach pin_name $endpoints {
    puts [format "METAL endpoint %-60s hold %7.3f setup %7.3f ns" $pin_name [endpoint_slack $pin_name min] [endpoint_slack $pin_name max]]
}

# Every instance as it started: the same count, masters, places and orientations
set frozen_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        lappend frozen_faults "$name ([lindex $now 0]) is new"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend frozen_faults "$name was [dict get $start_cells $name], is $now"
    }
}
dict for {name start} $start_cells {
    if {[$block findInst $name] eq "NULL"} { lappend frozen_faults "$name ([lindex $start 0]) is gone" }
}
puts "METRIC metal instances [llength [$block getInsts]] start [dict size $start_cells] changed [llength $frozen_faults]"
if {[llength $frozen_faults]} {
    flow_error "the metal change touched [llength $frozen_faults] instances: [lrange $frozen_faults 0 4]"
}

# Checks of the final wires
check_routed_rules [stage_file metal/final drc.rpt]
set antenna_faults [check_antennas -report_file [stage_file metal/final antenna.rpt]]
set wiring_faults [count_wiring_faults]
set report [open [stage_file metal/final drc.rpt]]
set router_faults [regexp -all -line {^violation type:} [read $report]]
close $report
puts "METRIC metal drc $router_faults antenna $antenna_faults wiring $wiring_faults"
if {$router_faults || $antenna_faults || $wiring_faults} {
    flow_error "the metal change has $router_faults router violations, $antenna_faults antenna violations and $wiring_faults wiring faults"
}

puts "METRIC metal spares_taken [expr {[llength $taken] + $repair_count}] repairs $repair_count cells_added 0 cells_removed 0"
report_spares "after the change"

# The chains are those of the late change, since spares stay out of them
file copy -force [stage_file late/final chains] [stage_file metal/final chains]
report_scene_slacks metal/final
report_stage metal/final
save_stage metal/final
report_corner_timing metal/final
