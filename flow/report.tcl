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
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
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

# Last timing of a saved stage as sign-off reads it, one openroad session a corner (flow/timing.tcl).
# The router's own extraction reads about 0.07 fF more a pin than OpenRCX, which sign-off uses.
proc report_corner_timing {stage} {
    set checks {setup gating_setup hold gating_hold}
    set metrics [open [stage_file $stage metrics] a]
    foreach corner {slow fast} {
        set log [stage_file $stage timing_$corner.log]
        set result [stage_file $stage timing_$corner.txt]
        file delete $result
        set ::env(TIMING_STAGE) $stage
        set ::env(TIMING_CORNER) $corner
        set start [clock seconds]
        if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/timing.tcl >& $log}]} {
            flow_error "the timing session of the $corner corner failed, see $log"
        }
        if {![file exists $result]} {
            flow_error "the timing session of the $corner corner left no figures, see $log"
        }
        set file [open $result]
        set lines [split [string trim [read $file]] "\n"]
        close $file
        foreach mode {func shift capture} {
            set values {}
            foreach check $checks {
                set line [lsearch -inline -regexp $lines "^$mode $check (-?\\d+\\.\\d+|none)( |\$)"]
                if {$line eq ""} {
                    flow_error "$result has no $check figure of the $mode mode"
                }
                set slack [lindex $line 2]
                lappend values $check $slack
                puts $metrics "timing_${corner}_${mode}_${check}_ns $slack"
            }
            puts "METRIC $stage timing $corner $mode $values"
        }
        puts "METRIC $stage timing $corner seconds [expr {[clock seconds] - $start}]"
    }
    close $metrics
}

# Unconstrained endpoints, unclocked registers and the rest of check_setup stop the flow. Clock
# sources, analog pads and the asynchronous inputs, which set_max_delay bounds, are no endpoints.
proc check_constraints {async_inputs} {
    set exempt $async_inputs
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

# Worst setup and hold slack of every scene, in ns, as the session times them
proc report_scene_slacks {label} {
    foreach scene [get_scenes *] {
        set values {}
        foreach side {max min} {
            set worst 1e30
            foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
                set worst [expr {min($worst, [$path_end slack] * 1e9)}]
            }
            lappend values [expr {$side eq "max" ? "setup" : "hold"}] [format %.4f $worst]
        }
        puts "METRIC $label [get_name $scene] $values"
    }
}

# Worst setup and hold slack of every endpoint in every scene, for the hold margin's parts
proc write_endpoint_slacks {file} {
    set stream [open $file w]
    puts $stream "scene\tcheck\tendpoint\tslack_ns"
    foreach scene [get_scenes *] {
        foreach side {max min} {
            foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                puts $stream [format "%s\t%s\t%s\t%.4f" [get_name $scene] [expr {$side eq "max" ? "setup" : "hold"}] \
                    [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e9}]]
            }
        }
    }
    close $stream
}
