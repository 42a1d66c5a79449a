# Layout picture from a stage's DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)

# The supply grid would hide the cells, so its wires leave this session's copy
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
