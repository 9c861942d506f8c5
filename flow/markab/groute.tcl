source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/channels.tcl
source $flow/lib/antennas.tcl
source $flow/markab/settings.tcl

read_views $repair_corners write_buffer
set_dont_use $weak_buffers
load_stage 6_cts
read_constraints_after_tree $flow/markab/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# PARTITION PINS
puts "partition pin diodes: [protect_block_pins write_buffer $antenna_diode]"
global_connect
detailed_placement

# GLOBAL ROUTE
set_layer_adjustments $layer_adjustments
global_route -congestion_report_file $build/reports/7_groute_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -cap_margin $limit_margin -slew_margin $limit_margin
# Setup repair keeps the port buffers, which it would otherwise take out on late paths.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts "capture registers returned to their channels: [return_captures_to_channels $sram_master]"
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/7_groute_antennas.rpt

# CHECKS
estimate_parasitics -global_routing
check_constraints $build/reports/7_groute_constraints.rpt
check_placement -verbose -report_file_name $build/reports/7_groute_legality.rpt
check_supplies $build/reports/7_groute_supplies.rpt $supply_nets

# REPORTS
report_timing_summary $build/reports/7_groute_timing.rpt

save_stage 7_groute
