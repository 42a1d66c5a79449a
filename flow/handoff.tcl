# Hand-off views of the final database at one corner: timing model, parasitics, and at the slow corner
# also the abstract, the netlist and the constraints
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The frozen database, or the late change's (HANDOFF_STAGE=late/final)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
read_db [stage_file $stage odb]
# The views are timed without the board's driver, which would count the slow library's buffer into
# every input arc of the fast view.
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $extraction_rules

# The rules hold one model, so the parasitics of the two corners differ only in the cells' timing.
extract_routed_parasitics
write_spef $handoff/$top.$corner.spef
read_spef $handoff/$top.$corner.spef
write_corner_timing_model $corner ${top}_$corner $handoff/$top.$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    write_verilog $handoff/$top.v
    write_sdc $handoff/$top.sdc
}
