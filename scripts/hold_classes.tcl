# Hold timing behind each class of hold cells, at one corner in every mode, on sign-off's parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(TIMING_CORNER)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Physical views and the layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Libraries of the corner, the views that sign-off reads
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
foreach master $sram_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
    read_liberty $library
}

# One scene per mode
foreach mode {func shift capture} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
set_mode func
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sign-off's parasitics of the corner
# Its files carry the corner's capacitance factor in the unit line (1.12 slow, 0.88 fast) and use | as
# the divider, because instance names of kept modules hold a /. Both are checked before reading.
set spef $::env(SIGNOFF_SPEF)
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
set stream [open $spef]
set header {}
while {[gets $stream line] >= 0 && $line ne "*NAME_MAP"} {
    lappend header $line
}
close $stream
set divider [lindex [lsearch -inline -glob $header "*DIVIDER *"] 1]
if {"*C_UNIT $capacitance_scale PF" ni $header || $divider eq ""} {
    error "$spef has no divider line or no capacitance unit of $capacitance_scale PF for the $corner corner"
}
set_hierarchy_separator $divider
read_spef $spef
set_hierarchy_separator /
report_parasitic_annotation

# Endpoints from scripts/hold_cells.py
# Instance names in the database keep the escapes of the DEF, the list has none.
set database_name {}
foreach instance [[ord::get_db_block] getInsts] {
    dict set database_name [string map {\\ {}} [$instance getName]] [$instance getName]
}
set stream [open $::env(HOLD_ENDPOINTS)]
gets $stream columns
if {$columns ne "class\tregion\tinstance\tpin\tmaster\thold_cells"} {
    error "$::env(HOLD_ENDPOINTS): unexpected header '$columns'"
}
set endpoints {}
while {[gets $stream line] >= 0} {
    lassign [split $line \t] class region instance pin master hold_cells
    if {$instance eq ""} {
        set target [get_ports $pin]
    } elseif {![dict exists $database_name $instance]} {
        error "$::env(HOLD_ENDPOINTS): $instance is not in $::env(LAYOUT_DEF)"
    } else {
        set target [[sta::find_instance [dict get $database_name $instance]] find_pin $pin]
    }
    if {$target in {NULL {}}} {
        error "$::env(HOLD_ENDPOINTS): no pin $pin on '$instance'"
    }
    lappend endpoints [list $class $region $instance $pin $hold_cells $target]
}
close $stream

# Worst hold path of each endpoint in each mode, read from the timer's JSON report, which also lists
# the clock paths. Its times have four digits, which is 1 ps or better here. A logic input or a pad
# input is not a timing check, so the path is timed through it to the endpoint behind.
package require json

proc ns {seconds} {
    set value [expr {$seconds * 1e9}]
    format %.4f [expr {abs($value) < 5e-5 ? 0.0 : $value}]
}

proc last_arrival {check key} {
    expr {[dict exists $check $key] && [llength [dict get $check $key]] ? [dict get [lindex [dict get $check $key] end] arrival] : ""}
}

set output [open $::env(HOLD_TIMING) w]
puts $output [join {corner mode class region instance pin hold_cells check slack launch_arrival capture_arrival crpr requirement \
    hold_delay} \t]
set started [clock seconds]
foreach mode {func shift capture} {
    foreach endpoint $endpoints {
        lassign $endpoint class region instance pin hold_cells target
        set through [expr {$instance ne "" && $class in {other output_port}}]
        sta::redirect_string_begin
        report_checks -path_delay min -scenes [get_scenes $mode] [expr {$through ? "-through" : "-to"}] $target -format json
        set text [sta::redirect_string_end]
        set worst {}
        if {[string index [string trimleft $text] 0] eq "\{"} {
            foreach check [dict get [json::json2dict $text] checks] {
                if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
                    set worst $check
                }
            }
        }
        if {$worst eq ""} {
            puts $output [join [list $corner $mode $class $region $instance $pin $hold_cells none none none none none none none] \t]
            continue
        }

        # Cell arcs of the hold cells on the data path
        set hold_delay 0.0
        set previous {}
        foreach point [dict get $worst source_path] {
            if {$previous ne "" && [dict get $previous instance] eq [dict get $point instance]
                    && [regexp {(^|[./])hold[0-9]+$} [dict get $point instance]]} {
                set hold_delay [expr {$hold_delay + [dict get $point arrival] - [dict get $previous arrival]}]
            }
            set previous $point
        }

        # Clock arrivals at the launching and capturing pins. An input port launches at the clock's edge.
        # The report gives an output port's check no capture clock path, so its capture time is taken back
        # from the required time, which leaves the 50 ps hold uncertainty in it.
        set launch [last_arrival $worst source_clock_path]
        set capture [last_arrival $worst target_clock_path]
        if {$launch eq ""} {
            set launch 0.0
        }
        if {$capture eq ""} {
            set capture [expr {[dict get $worst required_time] - [dict get $worst margin] - [dict get $worst crpr]}]
        }
        set check [expr {[dict get $worst path_group] eq "asynchronous" ? "removal" : [dict get $worst type]}]
        puts $output [join [list $corner $mode $class $region $instance $pin $hold_cells $check [ns [dict get $worst slack]] \
            [ns $launch] [ns $capture] [ns [dict get $worst crpr]] [ns [dict get $worst margin]] [ns $hold_delay]] \t]
    }
    puts "$mode: [llength $endpoints] endpoints timed at the $corner corner, [expr {[clock seconds] - $started}] s so far"
}

# The closing line tells a whole table from one whose session stopped
puts $output end
close $output
