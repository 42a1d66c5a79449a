# Libraries, corners and wire models shared by every layout stage
set top bahia_roc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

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
# Setup is repaired at the slow corner and hold at both. The fast and typical I/O views have the
# same empty analog arc as the slow one, so they are read from run-time copies too. The typical
# corner serves only the hand-off views.
# A session can be held to one corner (CORNERS=fast), as the hand-off views need.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set corner_libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(IO_LIBERTY)] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(IO_LIBERTY_FAST)] \
    typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(IO_LIBERTY_TYP)]]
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
proc set_wire_models {} {
    set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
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
}
