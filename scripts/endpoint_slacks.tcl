# Worst setup and hold slack of every endpoint in every mode at one corner, on given parasitics
set top bahia_roc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(SLACK_CORNER)

set_thread_count $::env(THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SLACK_DEF)

# Standard cells from the flow platform's Liberty, as sign-off reads them, or from the kit's for the cross-check
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_library [dict get [dict create \
    flow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
    kit $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib] $::env(SLACK_CELLS)]
set libraries [list $cell_library $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
foreach master $sram_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
    read_liberty $library
}

foreach mode {func shift capture} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
set_mode func
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF divider is |, since instance names of kept modules hold a /
set_hierarchy_separator |
read_spef $::env(SLACK_SPEF)
set_hierarchy_separator /

set out [open $::env(SLACK_OUT) w]
puts $out "mode\tcheck\tendpoint\tslack_ns"
foreach mode {func shift capture} {
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -scenes [get_scenes $mode] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts $out [format "%s\t%s\t%s\t%.4f" $mode [expr {$side eq "max" ? "setup" : "hold"}] \
                [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e9}]]
        }
    }
}
close $out
