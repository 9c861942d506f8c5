source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/write_buffer/settings.tcl

read_views $repair_corners
load_stage 7_groute
read_constraints_after_tree $flow/write_buffer/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
detailed_route -output_drc $build/reports/8_route_drc.rpt -top_routing_layer $top_signal_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
repair_after_route [scaled_extraction_rules slow] [scaled_extraction_rules fast] $routed_setup_margin $hold_margin $routed_limit_margin

# CHECKS
check_antennas -report_file $build/reports/8_route_antennas.rpt
check_constraints $build/reports/8_route_constraints.rpt
check_placement -verbose -report_file_name $build/reports/8_route_legality.rpt
check_supplies $build/reports/8_route_supplies.rpt $supply_nets

# REPORTS
annotate_extracted $build/8_route.spef
report_timing_summary $build/reports/8_route_timing.rpt

save_stage 8_route
