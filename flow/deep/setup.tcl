# Libraries, corners and wire models shared by every layout stage
set top bahia_roc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(THREADS)

# Commands that only the router has, under neutral names
source tools/layout.tcl

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Timing views
# Standard cells are timed with the flow platform's Liberty, which sign-off reads, at every stage. The
# kit's later release gives input pins a capacitance range whose upper end slows late paths by 143 to
# 295 ps, and repairs timed with it added buffers that sign-off never asked for.
# Setup is repaired at the slow corner and hold at both. The fast and typical I/O views have the
# same empty analog arc as the slow one, so they are read from run-time copies too. The typical
# corner serves only the hand-off views.
# A session can be held to one corner (CORNERS=fast), as the hand-off views need.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
    slow [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib $::env(IO_LIBERTY)] \
    fast [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(IO_LIBERTY_FAST)] \
    typ [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib $::env(IO_LIBERTY_TYP)]]
foreach master $sram_masters {
    dict lappend corner_libs slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    dict lappend corner_libs typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set corner_libs [dict filter $corner_libs key {*}$corners]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# Routing layers and wire estimates
# Layer values are the PDK's fit for placement estimates; Metal1 capacitance is kept just above zero.
# Sign-off takes the slow corner's wires at 1.12 times the extracted capacitance and the fast
# corner's at 0.88, and the estimates of each corner take the same factor.
set corner_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}

proc set_wire_models {} {
    global layer_rc corner_capacitance_scale
    foreach scene [get_scenes *] {
        set scale [dict get $corner_capacitance_scale [scene_corner [get_name $scene]]]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner [get_name $scene] -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner [get_name $scene] -signal -layers {Metal2 Metal3}
        set_wire_rc -corner [get_name $scene] -clock -layers {Metal4 Metal5}
    }
}

# Corner of a scene: the corner itself in the functional mode, MODE_CORNER in the test modes
proc scene_corner {scene} {
    return [lindex [split $scene _] end]
}

# Routed wires of every scene: one extraction, whose capacitance each corner scales as sign-off does
proc read_routed_wires {folder} {
    global corner_capacitance_scale
    file mkdir $folder
    set nominal $folder/nominal.spef
    extract_routed_spef $nominal
    set corners [lsort -unique [lmap scene [get_scenes *] { scene_corner [get_name $scene] }]]
    foreach corner $corners {
        set scale [dict get $corner_capacitance_scale $corner]
        set input [open $nominal]
        set output [open $folder/$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $output $line
            if {$line eq "*NAME_MAP" || [string match "*D_NET*" $line]} break
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} { flow_error "$nominal has no capacitance unit of 1 PF to scale" }
    }
    file delete $nominal
    foreach scene [get_scenes *] {
        read_spef -corner [get_name $scene] $folder/[scene_corner [get_name $scene]].spef
    }
}

# Cells the tools must never pick
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Stage folders
set build_dir $::env(BUILD_DIR)

proc stage_file {stage extension} {
    global build_dir top
    return $build_dir/$stage/$top.$extension
}

# Each stage leaves a database for the next and a DEF for sign-off and the checks
proc save_stage {stage} {
    file mkdir [file dirname [stage_file $stage odb]]
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

# A stage stops at the first fault that the flow can see, so that CI fails on it
proc flow_error {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# Scan shift and capture as extra modes, so that hold repair also sees the test clock
# In test mode every domain runs on the clk_core pad through its own tree, so crossings that
# the functional constraints bound become short same-clock paths there.
proc read_test_modes {} {
    global corner_libs
    foreach mode {shift capture} {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        dict for {corner files} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    set_mode func
    set_wire_models
}
