# Synthesis of bahia_roc at the slow corner
set top bahia_roc
set out $::env(SYNTH_DIR)
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Libraries, macros last
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(IO_LIBERTY)
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $libs/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pads only where the RTL puts them
set_dont_use sg13g2_IOPad*

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock, reset and scan wrappers keep their cells
set_keep_hierarchy clock_gate clock_mux sync_2ff reset_sync scan_out_mux

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc $::env(SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
stat
