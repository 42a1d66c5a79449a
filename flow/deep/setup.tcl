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
# Sign-off takes the slow corner's wires at 1.12 times the extracted capacitance and the fast
# corner's at 0.88. The routed stages scale their extraction the same way.
set corner_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# Estimates give every corner the slow corner's wires. With values that differ between corners the
# router's global-route estimate prices each net from gcell centres instead of its route, which gave
# release 1.3 twice the extracted capacitance on nets under 20 um and a global route 629 ps short of
# sign-off. The fast corner then reads its wires 27% heavy, which overstates its hold slack a little.
set estimate_capacitance_scale 1.12

# Metal2 to Metal5 share one thickness and width, and the sign-off extraction of release 1.3 gives each
# 0.44 ohm/um, with 20 ohm a via, which the global-route estimate adds itself. Nets under 100 um, mostly
# on Metal2 and Metal3, extract at 0.151 to 0.163 fF per routed um with their vias, and those layers
# take 0.155. Nets over 200 um run three quarters on Metal4 and Metal5 and extract at 0.137 to 0.148,
# and those layers take 0.140. The global-route estimate then reads each length class of release 1.3
# at 0.97 to 1.01 of its extracted capacitance. Metal1 carries pin access only, and its capacitance is
# kept just above zero.
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 0.44e-03 0.155e-03
    Metal3 0.44e-03 0.155e-03
    Metal4 0.44e-03 0.140e-03
    Metal5 0.44e-03 0.140e-03
}

# Placement estimates price a signal net by its Steiner length, without vias or detours. The extraction
# gives 0.164 fF per um of that length on nets under 20 um and 0.138 to 0.151 on nets over 100 um, and
# 0.155 reads each length class at 0.97 to 1.12 of it. Nets over 400 um are routed mostly on Metal4 and
# Metal5 with a via every 30 to 50 um, which comes to about 1.0 ohm/um.
set signal_rc {1.0e-03 0.155e-03}

# Clock wires keep the values that the trees of release 1.3 were built with, the mean of the earlier
# Metal4 and Metal5 fit. The extracted clock nets come to 0.11 to 0.13 fF/um.
set clock_rc {0.658e-03 0.126e-03}

# Before the tree the SRAM read clock pins get the lead that the clock stage gives them. Sign-off of
# release 1.3 left the data SRAMs' read paths 0.63 to 0.92 ns of their 0.8 ns lead, after OCV and
# pessimism removal, so placement takes 0.6 ns. The lead is set only while the cells are unplaced,
# that is in the placement session, because a pin latency would override the propagated arrival
# of the later stages. The write port has a bunch clock period of slack and gets no lead.
set sram_read_clock_lead_ns 0.60

proc set_wire_models {} {
    global layer_rc signal_rc clock_rc estimate_capacitance_scale sram_read_clock_lead_ns
    foreach scene [get_scenes *] {
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner [get_name $scene] -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $estimate_capacitance_scale}]
        }
        lassign $signal_rc resistance capacitance
        set_wire_rc -corner [get_name $scene] -signal -resistance $resistance \
            -capacitance [expr {$capacitance * $estimate_capacitance_scale}]
        lassign $clock_rc resistance capacitance
        set_wire_rc -corner [get_name $scene] -clock -resistance $resistance \
            -capacitance [expr {$capacitance * $estimate_capacitance_scale}]
    }

    # SRAM read clock lead before placement
    if {![cells_placed]} {
        set_clock_latency [expr {-$sram_read_clock_lead_ns}] [get_pins -hierarchical */B_CLK]
    }
}

proc cells_placed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            return [$inst isPlaced]
        }
    }
    return 0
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
