source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/markab/settings.tcl

read_views $repair_corners write_buffer
set_dont_use $weak_buffers
load_stage 8_route
read_constraints_after_tree $flow/markab/func.sdc
set_wire_values

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/9_final_legality.rpt
check_supplies $build/reports/9_final_supplies.rpt $supply_nets

save_stage 9_final

# HAND-OFF
set final $build/final
file mkdir $final
write_def $final/markab.def
write_verilog -remove_cells $fill_cells $final/markab.v
annotate_extracted $final/markab.spef
report_timing_summary $build/reports/9_final_timing.rpt
