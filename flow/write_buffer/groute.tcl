source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/channels.tcl
source $flow/write_buffer/settings.tcl

read_views $repair_corners
load_stage 6_cts
read_constraints_after_tree $flow/write_buffer/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
set_layer_adjustments $layer_adjustments
global_route -congestion_report_file $build/reports/7_groute_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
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
