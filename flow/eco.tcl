# Late change on the frozen database: the spare cells beside the supervisor and framer
source flow/setup.tcl

read_db $::env(ECO_START)

set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
        lappend spares $inst
    }
}
puts "ECO [llength $spares] spare cells on [$block getName]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    lassign [$inst getLocation] x y
    puts [format "ECO %-24s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
