source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/channels.tcl
source $flow/markab/settings.tcl

read_views $repair_corners write_buffer
set_dont_use $weak_buffers
load_stage 5_place
read_constraints $flow/markab/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# CLOCK TREE
# The skew bound keeps the builder from trading skew for slack, which would move the
# registers at the ports away from the mean arrival that the budgets count from. Each
# partition's clock pin is balanced with the insertion delay that its timing view gives, so
# the tree reaches the pin that much before the top level's own registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
read_constraints_after_tree $flow/markab/func.sdc

# REPAIR AFTER THE TREE
estimate_parasitics -placement
# Setup repair keeps the port buffers, which it would otherwise take out on late paths.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts "capture registers returned to their channels: [return_captures_to_channels $sram_master]"
detailed_placement
global_connect

# CHECKS
estimate_parasitics -placement
check_constraints $build/reports/6_cts_constraints.rpt
check_placement -verbose -report_file_name $build/reports/6_cts_legality.rpt
check_supplies $build/reports/6_cts_supplies.rpt $supply_nets

# REPORTS
report_timing_summary $build/reports/6_cts_timing.rpt

save_stage 6_cts
