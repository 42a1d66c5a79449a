# Layout picture of a change on a routed database: the routed chip with the cells that the change
# added, and the spares that it took, drawn highlighted
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)

# Cells of the database that the change started from, and its spares that were already taken there,
# from its DEF
set stream [open $::env(FROZEN_DEF)]
set frozen [dict create]
set taken_before [dict create]
set section ""
set net ""
while {[gets $stream line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
    if {[string match "END *" $line]} { set section ""; continue }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) } $line -> name]} { dict set frozen $name 1 }
    if {$section ne "NETS"} continue
    regexp {^\s*- (\S+)} $line -> net
    foreach {match inst pin} [regexp -all -inline {\( (spare_\S+) (\w+) \)} $line] {
        if {$pin ni {X Y Q L_LO L_HI CLK} && ![string match spare_*_tie*_net_* $net]} { dict set taken_before $inst 1 }
    }
}
close $stream

# Wires leave this session's copy, so that the cells show
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    set taken 0
    if {[string match spare_* $name] && ![string match spare_*_tie* $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL"
                && ![string match spare_*_tie*_net_* [$net getName]]} { set taken 1 }
        }
    }
    if {($taken && ![dict exists $taken_before $name]) || ![dict exists $frozen $name]} { lappend changed $inst }
}
puts "IMAGE [llength $changed] changed cells marked"

# Each picture covers a given area, so that the changed cells can be marked on it afterwards with
# the circles of a drawing file (ImageMagick's MVG): the whole die, and a zoom onto the cells.
proc picture {area resolution image radius} {
    global changed
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $area low_x low_y high_x high_y
    save_image -resolution $resolution -area [lmap value $area {expr {$value / double($units)}}] $image
    set stream [open $image.mvg w]
    puts $stream "fill none stroke red stroke-width 2"
    foreach inst $changed {
        set box [$inst getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $low_x) / $units / $resolution}]
        set y [expr {($high_y - ([$box yMin] + [$box yMax]) / 2.0) / $units / $resolution}]
        puts $stream [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + $radius}] $y]
    }
    close $stream
}
set die [$block getDieArea]
picture [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $::env(RESOLUTION) $::env(IMAGE) 6
set boxes [lmap inst $changed { $inst getBBox }]
set margin [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set zoom [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
picture $zoom 1.5 $::env(ZOOM_IMAGE) 8
