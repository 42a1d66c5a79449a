# Clock tree on the placed design
source flow/setup.tcl
source flow/settings.tcl
source flow/report.tcl

read_db [stage_file place odb]
read_constraints constraints/func.sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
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
