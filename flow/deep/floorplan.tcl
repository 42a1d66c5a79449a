# Floorplan: outline, pad ring, SRAM stacks, keep-out and power grid
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Core side from utilization
# Flops are counted at the area of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set twin [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]
        if {$twin ne [$master getName]} {
            set twin_master [[ord::get_db] findMaster $twin]
            set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set derived_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
if {$core_side_um eq ""} {
    # Rounded down, so that the cells and macros fill at least the planned share of the core
    set core_side [expr {floor($derived_side / $core_grid_um + 1e-9) * $core_grid_um}]
} else {
    set core_side $core_side_um
}
# The core's corner sits on the site and row grid, so its far margins may be a little narrower.
set margin [expr {$pad_ring_offset_um + $pad_height_um + $core_ring_band_um}]
set margin_x [snap $margin 0.48]
set margin_y [snap $margin 3.78]
set die_side [snap [expr {$core_side + 2 * max($margin_x, $margin_y)}] 0.48]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, derived side %.1f um (%.2f steps of %.2f um), core %.2f um (%d steps, utilization %.1f%%), die %.2f um" \
    $cell_area $macro_area $derived_side [expr {$derived_side / $core_grid_um}] $core_grid_um $core_side \
    [expr {round($core_side / $core_grid_um)}] [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}] $die_side]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_side}] [expr {$margin_y + $core_side}]]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Monitor keep-out
# The north-east corner is kept free of cells and rows for the process and radiation monitor.
# Its corner lies on the site and row grid, so that the straps that stop at it end on the manufacturing grid.
set keepout_side [expr {$keepout_fraction * $core_side}]
set keepout [list [expr {$core_right - [snap $keepout_side 0.48]}] [expr {$core_top - [snap $keepout_side 3.78]}] \
    $core_right $core_top]
create_blockage -region $keepout

# Data SRAM pitch, which sets the east strip's height
set data_master [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set data_pitch [expr {[snap $data_height 3.78] + [snap $data_channel_um 3.78]}]

# Routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad order
# Each edge is listed from its low end: west and east from south to north, south and north from west to east.
# Supply pads sit between the groups, so that no two supply pads abut.
set pad_order {
    west  {vdd_w
           hit0_data_0 hit0_data_1 hit0_data_2 hit0_data_3 hit0_frame
           vss_w
           hit1_data_0 hit1_data_1 hit1_data_2 hit1_data_3 hit1_frame
           iovdd_w
           hit2_data_0 hit2_data_1 hit2_data_2 hit2_data_3 hit2_frame
           iovss_w}
    south {vdd_s
           hit3_data_0 hit3_data_1 hit3_data_2 hit3_data_3 hit3_frame
           vss_s
           hit4_data_0 hit4_data_1 hit4_data_2 hit4_data_3 hit4_frame
           iovdd_s
           hit5_data_0 hit5_data_1 hit5_data_2 hit5_data_3 hit5_frame
           iovss_s}
    east  {vdd_e iovss_e
           clk_link link_data_0 link_data_1 link_data_2 link_data_3
           link_clk_out
           link_data_4 link_data_5 link_data_6 link_data_7 link_frame
           iovdd_e vss_e}
    north {vdd_n
           clk_bunch trigger bcr busy error
           vss_n
           clk_core rst_n scan_en test_mode
           iovdd_n
           spi_sclk spi_cs_n spi_mosi spi_miso
           iovss_n
           mon_a mon_b}
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Pad positions
# West, south and north pads are spread evenly along their edge. The east link pads are packed
# at 100 um around link_clk_out, level with the east strip between the east data stack and the
# keep-out, where the gearbox stands, and the supplies share the rest.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $pad_ring_offset_um

set row_names {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
set edge_start [expr {$pad_ring_offset_um + $pad_height_um}]
set edge_end [expr {$die_side - $pad_ring_offset_um - $pad_height_um}]
set pad_width 80.0

foreach {edge pads} $pad_order {
    set count [llength $pads]
    set positions {}
    if {$edge eq "east"} {
        set link_pads [lrange $pads 2 end-2]
        # The two supply pads above the link keep at least the link pads' 100 um pitch, which holds
        # the group a little below the strip's middle on this die.
        set link_center [expr {min(($core_y + 3 * $data_pitch + [lindex $keepout 1]) / 2,
                                   $edge_end - 300.0 - 100.0 * ([llength $link_pads] - 1) / 2)}]
        set first [expr {$link_center - 100.0 * ([llength $link_pads] - 1) / 2}]
        set low_gap [expr {($first - $edge_start) / 3.0}]
        set high_gap [expr {($edge_end - ($first + 100.0 * ([llength $link_pads] - 1))) / 3.0}]
        lappend positions [expr {$edge_start + $low_gap}] [expr {$edge_start + 2 * $low_gap}]
        for {set index 0} {$index < [llength $link_pads]} {incr index} {
            lappend positions [expr {$first + 100.0 * $index}]
        }
        set last [lindex $positions end]
        lappend positions [expr {$last + $high_gap}] [expr {$last + 2 * $high_gap}]
    } else {
        set pitch [expr {($edge_end - $edge_start) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            lappend positions [expr {$edge_start + $pitch * ($index + 0.5)}]
        }
    }
    foreach pad $pads center $positions {
        set location [expr {round($center - $pad_width / 2)}]
        place_pad -row [dict get $row_names $edge] -location $location u_pad_$pad
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows

# The chip's ports sit on the outer pins of their pads, where the bond pads join them
place_io_terminals -allow_non_top_layer [get_pins u_pad_*/pad]

# Each port moves to Metal5, the top signal layer, on the same rectangle, which the pad pin covers on
# every layer from Metal2 to TopMetal2. On TopMetal2 it would count as signal wiring above Metal5.
foreach bterm [$block getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$kept eq ""} continue
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $port_layer] {*}$kept
    $bpin setPlacementStatus FIRM
}

# SRAM stacks
# The stacks are built from the core's west, south and east edges. Every SRAM is in R0 with its
# pin edge down, over a channel of its own that opens at both ends. Columns 0 to 2 hold their data
# SRAMs in the west stack and 3 to 5 in the east stack. Above them each side holds the status SRAMs
# of its own three columns: the west ones against the core's west edge, the east ones west of the
# keep-out by the width of the east passage, which carries the framer's bus down to the east strip
# and keeps every east status channel's east mouth outside the keep-out.
proc column_of {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> column]} {
        flow_error "no column index in the SRAM name [$inst getName]"
    }
    return $column
}

proc place_sram {inst x y} {
    global core_x core_y
    set x [expr {$core_x + [snap [expr {$x - $core_x}] 0.48]}]
    set y [expr {$core_y + [snap [expr {$y - $core_y}] 3.78]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

set data_srams {}
set status_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_1024x32_c2_bm_bist { lappend data_srams [list [column_of $inst] $inst] }
        RM_IHPSG13_2P_256x16_c2_bm_bist { lappend status_srams [list [column_of $inst] $inst] }
    }
}
if {[llength $data_srams] != 6 || [llength $status_srams] != 6} {
    flow_error "expected 6 data and 6 status SRAMs, found [llength $data_srams] and [llength $status_srams]"
}

set status_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x16_c2_bm_bist]
set status_width [expr {[$status_master getWidth] / double($dbu)}]
set status_height [expr {[$status_master getHeight] / double($dbu)}]
set status_pitch [expr {[snap $status_height 3.78] + [snap $status_channel_um 3.78]}]

# The 11 link pads span 1,000 um of the east edge, so the lower ones face the top east data SRAM and
# their output registers stand beside it. The east data stack keeps 150 um from the core edge rather than
# the base's 50 um, so that a spare module fits between the stack and the link pads' strip, which the
# spare sea keeps free.
set east_data_inset_um 150.0
set east_x [expr {$core_right - $east_data_inset_um - $data_width}]
set status_base [expr {$core_y + 3 * $data_pitch}]
set east_passage_um 60.0
set east_status_x [expr {[lindex $keepout 0] - $east_passage_um - $status_width}]
if {$status_base + 3 * $status_pitch > $core_top} {
    flow_error "the status stacks reach past the core's north edge"
}

foreach entry [lsort -integer -index 0 $data_srams] {
    lassign $entry column inst
    set level [expr {$column % 3}]
    set x [expr {$column < 3 ? $core_x : $east_x}]
    place_sram $inst $x [expr {$core_y + $level * $data_pitch + $data_channel_um}]
}

foreach entry [lsort -integer -index 0 $status_srams] {
    lassign $entry column inst
    set level [expr {$column % 3}]
    set x [expr {$column < 3 ? $core_x : $east_status_x}]
    place_sram $inst $x [expr {$status_base + $level * $status_pitch + $status_channel_um}]
}
puts [format "FLOORPLAN data stacks %.1f um high at a %.2f um pitch, status stacks to %.1f um, east status stack %.1f to %.1f um" \
    [expr {3 * $data_pitch}] $data_pitch [expr {$status_base + 3 * $status_pitch - $core_y}] \
    [expr {$east_status_x - $core_x}] [expr {$east_status_x + $status_width - $core_x}]]

foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr {[$box yMin] / double($dbu)}]
    set row_high [expr {[$box yMax] / double($dbu)}]
    if {$row_high <= [lindex $keepout 1]} continue
    set site [$row getSite]
    set sites [expr {int(([um [lindex $keepout 0]] - [$box xMin]) / [$site getWidth])}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# Supply straps stop at the keep-out too, since the monitor brings its own supplies.
set tech [ord::get_db_tech]
foreach layer {Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {um $value}]
}

# Monitor pads
# Their core-side pins are carried on Metal2, the pins' own layer, across the ring band to the keep-out's north edge,
# where the monitor will pick them up. The wires are special so that the router leaves them alone.
foreach pad {u_pad_mon_a u_pad_mon_b} {
    set pin [[$block findInst $pad] findITerm padres]
    set net [odb::dbNet_create $block [string range $pad 6 end]_monitor]
    $net setSpecial
    $net setSigType ANALOG
    $pin connect $net
    set box [$pin getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center < [um [lindex $keepout 0]] || $center > [um [lindex $keepout 2]]} {
        flow_error "$pad does not stand over the keep-out"
    }
    # The wire stops short of the pad, whose Metal2 obstruction covers all but the pin itself, and only
    # a strip of the pin's own Metal2 shape crosses the pad's edge.
    set pin_box {}
    foreach mpin [[$pin getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal2"} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [[$block findInst $pad] getTransform] apply $rect
            set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {$pin_box eq ""} {
        flow_error "$pad has no Metal2 pin shape"
    }
    lassign $pin_box pin_left pin_bottom pin_right pin_top
    set wire [odb::dbSWire_create $net ROUTED]
    set gap [um 1.0]
    odb::dbSBox_create $wire [$tech findLayer Metal2] [expr {$center - [um 1.0]}] [um [expr {[lindex $keepout 3] - 2.0}]] \
        [expr {$center + [um 1.0]}] [expr {$pin_bottom - $gap}] STRIPE
    odb::dbSBox_create $wire [$tech findLayer Metal2] $pin_left [expr {$pin_bottom - $gap - [um 1.0]}] \
        $pin_right [expr {$pin_bottom + [um 2.0]}] STRIPE
}

cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# TopMetal1 strap offset
# VDD and VSS straps alternate every half pitch. They are centred in the widest gap between the SRAMs'
# vertical edges, taken modulo that spacing, because a strap across an SRAM edge gets the core grid's
# via stacks and the SRAM grid's vias too close together (TopVia1 spacing and minimum cut).
set strap_spacing [expr {$strap_pitch_um / 2}]
set edges {}
foreach entry [concat $data_srams $status_srams] {
    set box [[lindex $entry 1] getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        lappend edges [expr {fmod($x / double($dbu) - $core_x, $strap_spacing)}]
    }
}
set edges [lsort -real $edges]
set widest 0.0
foreach low $edges high [concat [lrange $edges 1 end] [expr {[lindex $edges 0] + $strap_spacing}]] {
    if {$high - $low > $widest} {
        set widest [expr {$high - $low}]
        set topmetal1_offset [expr {fmod(($low + $high) / 2, $strap_spacing)}]
    }
}
puts [format "FLOORPLAN TopMetal1 straps at %.2f um from the core edge, %.2f um clear of SRAM edges" \
    $topmetal1_offset [expr {$widest / 2 - $topmetal1_strap_width_um / 2}]]

# Power grid
# TopMetal2 wires stay under 5 um wide, so the wide-line spacing rule of TopMetal2 never applies.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width_um \
    -spacings $ring_spacing_um -core_offsets $ring_core_offset_um -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width_um \
    -pitch $strap_pitch_um -offset $topmetal1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_strap_width_um \
    -pitch $strap_pitch_um -offset [expr {$strap_pitch_um / 4}] -extend_to_core_ring
# The via stacks from each TopMetal1 strap down to the rails are kept to a few cuts wide. At the strap's
# full width they close Metal2 to Metal5 over 6 um beside every row, which leaves a column of the core
# every half strap pitch with almost no vertical tracks, and global routing overflowed there.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs bring their supplies up on Metal4 bars, which Metal5 straps cross and join to TopMetal1.
# The halo keeps the core grid's via stacks clear of the SRAM grid's vias where a TopMetal1 strap
# crosses an SRAM edge, which otherwise leaves TopVia1 cuts too close together.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary \
    -halo $sram_grid_halo_um
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width_um -pitch $sram_strap_pitch_um \
    -offset [expr {$sram_strap_pitch_um / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Floorplan checks
check_macros [lmap entry [concat $data_srams $status_srams] { lindex $entry 1 }]
check_supplies

save_stage floorplan
