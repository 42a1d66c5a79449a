# Timing of a saved stage at one corner, in every mode, on its own extraction of the routed wires
set top bahia_roc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set stage_dir $::env(BUILD_DIR)/$::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)

set_thread_count $::env(THREADS)

# Physical views and the stage's DEF
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $stage_dir/$top.def

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set nominal_spef $stage_dir/$top.$corner.nominal.spef
write_spef $nominal_spef

# Corner wires
# The slow corner has maximum and the fast corner minimum RC, which sign-off takes as the rules'
# capacitance scaled by 1.12 and 0.88 (the unit line of its SPEF files), with resistance as extracted.
# The copy's capacitance unit carries the factor, and its divider becomes | because instance names
# of kept modules hold a /.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
set nominal [open $nominal_spef]
set scaled [open $stage_dir/$top.$corner.spef w]
set header {}
while {[gets $nominal line] >= 0 && $line ne "*NAME_MAP"} {
    lappend header [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF" "*DIVIDER /" "*DIVIDER |"] $line]
}
if {"*C_UNIT $capacitance_scale PF" ni $header || "*DIVIDER |" ni $header} {
    error "$nominal_spef has a header without the divider / or the capacitance unit 1 PF"
}
puts $scaled [join $header "\n"]
puts $scaled $line
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $nominal_spef

# Libraries of the corner
# Standard cells are timed with the flow platform's Liberty, which sign-off reads. The kit's later
# release gives input pins a capacitance range, whose upper end slows every late path by a few per cent.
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

# Recovery, removal and inferred clock gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC sets board loads, so the wires are read after it
set_hierarchy_separator |
read_spef $stage_dir/$top.$corner.spef
set_hierarchy_separator /
report_parasitic_annotation

# Worst path of each check
# A check on the enable of a clock gate cell is a clock gating check.
set clock_gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}
set report $stage_dir/$top.timing_$corner.rpt
file delete $report
set figures {}
foreach mode {func shift capture} {
    foreach side {max min} {
        set worst {}
        foreach path_end [find_timing_paths -path_delay $side -scenes [get_scenes $mode] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_property $path_end endpoint]
            set cell [expr {[$endpoint is_top_level_port] ? "" : [get_property [get_cells -of_objects $endpoint] ref_name]}]
            set gating [expr {$cell in $clock_gate_cells || [string match *gating* [$path_end check_role]]}]
            set check [expr {$gating ? "gating_" : ""}][expr {$side eq "max" ? "setup" : "hold"}]
            set slack [expr {[$path_end slack] * 1e9}]
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $endpoint]
            }
        }
        foreach check [expr {$side eq "max" ? {setup gating_setup} : {hold gating_hold}}] {
            if {![dict exists $worst $check]} {
                lappend figures "$mode $check none"
                continue
            }
            lassign [dict get $worst $check] slack endpoint
            lappend figures [format "%s %s %.4f %s" $mode $check $slack [get_full_name $endpoint]]
            set file [open $report a]
            puts $file "\n$mode $check at the $corner corner"
            close $file
            report_checks -path_delay $side -scenes [get_scenes $mode] -to $endpoint \
                -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
        }
    }
}

# Figures for the stage's log, written last so that a session that stops leaves none
set file [open $stage_dir/$top.timing_$corner.txt w]
puts $file [join $figures "\n"]
close $file
puts [join $figures "\n"]
