# Clock tree on the placed design
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file place odb]
read_constraints constraints/func.sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock nets from the four root muxes down through clock gates and inverters
# Trees start at the mux outputs: traced from the clk_core pad, the tree builder would take the
# test inputs of the other muxes as part of clk_core and balance every domain as one.
proc clock_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach root {u_clk_core_mux/u_mux u_clk_bunch_mux/u_mux u_clk_link_mux/u_mux u_clk_spi_mux/u_mux} {
        lappend pending [[[$block findInst $root] findITerm X] getNet]
    }
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [$net getName] in $found} continue
        lappend found [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[string match sg13g2_inv_* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -clk_nets [clock_nets] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
save_stage clock
