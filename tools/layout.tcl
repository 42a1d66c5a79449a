# The router's own commands and options, behind the names that the layout scripts in flow/ call.
# flow/setup.tcl sources this file.

# Options that bound the skew of a clock tree: clock_tree_synthesis {*}[tree_skew_options 0.25]
proc tree_skew_options {skew_ns} {
    return [list -max_skew $skew_ns]
}

# Timing repair on the routed database, on exact extraction. The chip's ports sit on their pads'
# pins with no wire between, which extraction counts as opens, so it is told to go on.
proc repair_routed_design {hold_margin_ns drc_report} {
    repair_routed_timing -skip_design -hold_margin $hold_margin_ns -extract_args {-exact -allow_connection_faults} \
        -route_args [list -output_drc $drc_report]
}

# Exact extraction of the routed wires, with the same allowance for the ports
proc extract_routed_parasitics {} {
    extract_parasitics -exact -allow_connection_faults -for_timing
}

# Rule check of the routed wires without routing, written to a report
proc check_routed_rules {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

# Number of wiring faults (opens and dangling wires) of the routed database
proc count_wiring_faults {} {
    return [check_wiring]
}

# Timing model of the design at one corner of the session
proc write_corner_timing_model {corner library_name file} {
    write_timing_model -corner $corner -library_name $library_name $file
}

# Exact extraction of the routed wires into a SPEF file, at the rules' nominal capacitance
proc extract_routed_spef {file} {
    extract_parasitics -exact -allow_connection_faults
    write_spef $file
}

# Hold repair to the margin, with no padding of endpoints that already meet it
proc repair_hold {margin_ns args} {
    repair_timing -hold -hold_margin $margin_ns -hold_missed_only {*}$args
}
