# Synthesis of a metal-only change's cone onto the masters of the free spares alone
set out $::env(CONE_DIR)
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Every cell is barred but the masters of the spare cells (masters.txt)
set stream [open $out/masters.txt]
set masters [split [string trim [read $stream]]]
close $stream
set_dont_use *
unset_dont_use $masters

read_rtl -top metal_cone $out/cone.v
link_design metal_cone
synthesize -effort high -goal area
write_netlist -flat -noattr $out/mapped.v
report_cell_usage
