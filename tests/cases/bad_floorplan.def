VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bahia_roc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585760 2585760 ) ;
ROW ROW_0 CoreSite 337440 340200 N DO 3969 BY 1 STEP 480 0 ;
ROW ROW_503 CoreSite 337440 2241540 FS DO 3969 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_core.g_column\[0\].u_data_fifo.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 337440 423360 ) N ;
    - u_core.g_column\[3\].u_data_fifo.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1800000 423360 ) E ;
    - u_core.g_column\[0\].u_status_fifo.u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 337440 600000 ) N ;
    - u_pad_hit0_data_0 sg13g2_IOPadIn + FIXED ( 140000 900000 ) FW ;
    - u_pad_hit0_data_1 sg13g2_IOPadIn + FIXED ( 140000 500000 ) FW ;
    - u_pad_link_data_0 sg13g2_IOPadOut16mA + FIXED ( 140000 1300000 ) FW ;
    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 400000 ) FW ;
    - u_core.u_framer.crc\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2100000 2100000 ) N ;
    - u_core.u_framer.crc\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - u_core.u_trig.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 1100000 ) N ;
    - u_core.u_trig.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 1200000 ) N ;
    - u_core.u_trig.sync/meta\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 1300000 ) N ;
    - g_scan_out\[0\].u_scan_out_mux/u_mux sg13g2_mux2_1 + PLACED ( 2200000 1300000 ) N ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 2150000 2150000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD + ROUTED TopMetal2 8000 + SHAPE RING ( 300000 300000 ) ( 2280000 300000 ) + USE POWER ;
    - VSS + ROUTED TopMetal2 8000 + SHAPE RING ( 300000 310000 ) ( 2280000 310000 ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - scan_in ( u_pad_hit0_data_0 p2c ) ( u_core.u_framer.crc\[0\]$_DFF_PN0_ SCD ) ;
    - crc0 ( u_core.u_framer.crc\[0\]$_DFF_PN0_ Q ) ( u_core.u_trig.count\[0\]$_DFF_PN0_ SCD ) ;
    - count0 ( u_core.u_trig.count\[0\]$_DFF_PN0_ Q ) ( u_core.u_trig.count\[1\]$_DFF_PN0_ SCD ) ;
    - count1 ( u_core.u_trig.count\[1\]$_DFF_PN0_ Q ) ( u_core.u_trig.sync/meta\[0\]$_DFF_PN0_ SCD ) ;
    - meta0 ( u_core.u_trig.sync/meta\[0\]$_DFF_PN0_ Q ) ( g_scan_out\[0\].u_scan_out_mux/u_mux A1 ) ;
END NETS
END DESIGN
