# Stage figures: slack per clock, utilization, and the setup check of the constraints

# Worst and total negative setup slack of the endpoints, by the clock that captures them
proc clock_slacks {} {
    set figures {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -scenes [functional_scenes]]
    foreach path_end $ends {
        set clock [$path_end target_clk]
        set name [expr {$clock eq "NULL" ? "max_delay_only" : [get_name $clock]}]
        set slack [expr {[$path_end slack] * 1e9}]
        lassign [expr {[dict exists $figures $name] ? [dict get $figures $name] : {1e30 0.0}}] worst total
        dict set figures $name [list [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
    }
    return $figures
}

# Figures are those of the functional mode, even where the test modes are loaded for hold repair
proc functional_scenes {} {
    return [get_scenes -modes func]
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isFiller] || [$master getType] eq "COVER"} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {100.0 * $used / $core_area}]
}

# Prints the figures and writes them beside the stage's database
proc report_stage {stage {overflow ""}} {
    set figures [clock_slacks]
    set file [open [stage_file $stage metrics] w]
    dict for {clock values} $figures {
        lassign $values worst total
        puts [format "METRIC %s %s wns %.3f tns %.3f" $stage $clock $worst $total]
        puts $file [format "%s_wns_ns %.3f" $clock $worst]
        puts $file [format "%s_tns_ns %.3f" $clock $total]
    }
    set hold [sta::worst_slack_cmd min]
    set utilization [core_utilization]
    puts [format "METRIC %s hold_wns %.3f utilization %.1f" $stage $hold $utilization]
    puts $file [format "hold_wns_ns %.3f" $hold]
    puts $file [format "utilization_pct %.2f" $utilization]
    if {$overflow ne ""} {
        puts "METRIC $stage overflow $overflow"
        puts $file "overflow $overflow"
    }
    close $file
}

# Unconstrained endpoints, unclocked registers and the rest of check_setup stop the flow. Clock
# sources, analog pads and the asynchronous inputs, which set_max_delay bounds, are no endpoints,
# and spare flops have their clock tied off until a change uses them.
proc check_constraints {async_inputs} {
    set exempt $async_inputs
    foreach pin [get_pins -quiet spare_*/CLK] { lappend exempt [get_full_name $pin] }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend exempt [get_full_name $source] }
    }
    foreach port [all_inputs] {
        if {[get_property $port direction] in {inout bidirect}} { lappend exempt [get_full_name $port] }
    }
    with_output_to_variable text { check_setup -verbose }
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^  (\S+)$} $line -> name] && $name ni $exempt} { lappend faults $name }
    }
    puts -nonewline $text
    if {[llength $faults]} {
        flow_error "check_setup finds [llength $faults] unconstrained ports or pins: [lrange $faults 0 9]"
    }
}

# Reads an SDC and stops on any warning, so that a constraint that matches nothing fails the flow
proc read_constraints {file} {
    set_mode func
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    if {[regexp {\[WARNING STA-\d+\]} $text]} {
        flow_error "$file holds constraints that match nothing or do nothing"
    }
}

# Every macro in R0 or MX, inside the core and clear of the others
proc check_macros {macros} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            flow_error "[$inst getName] is in [$inst getOrient], not R0 or MX"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_error "[$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}

# Every supply pin on a net, and each core supply one connected grid
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning -dont_require_terminals
    }
}
