source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/scan.tcl
source $flow/lib/ties.tcl
source $flow/lib/channels.tcl
source $flow/write_buffer/settings.tcl

read_views slow
load_stage 4_grid
read_constraints $flow/write_buffer/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# TIE CELLS
# Each tied pin first gets a tie cell of its own, so that placement builds no buffer tree on
# a constant. After the first placement neighbouring pins share one tie, up to the fanout
# limit, since a tie for each reset pin of every flip-flop would take a tenth of the cell area.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density
puts "tie cells: [share_tie_cells sg13g2_tiehi $tie_fanout] high, [share_tie_cells sg13g2_tielo $tie_fanout] low"

# SCAN CHAINS
# One chain for each scan port, of about a thousand flops each.
set lengths [stitch_scan_chains sg13g2_sdfrbp* [bus_width scan_in]]
puts "scan chains: $lengths"

# SECOND PLACEMENT
global_placement -timing_driven -incremental -density $placement_density
puts "capture registers returned to their channels: [return_captures_to_channels $sram_master]"

# PORT BUFFERS, SLEW, CAPACITANCE AND FANOUT
# Every port that switches meets a buffer of its own before any other logic.
free_scan_enable
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
detailed_placement
global_connect

# CHECKS
check_constraints $build/reports/5_place_constraints.rpt
check_macros $build/reports/5_place_macros.rpt $macro_orientations
check_placement -verbose -report_file_name $build/reports/5_place_legality.rpt
check_supplies $build/reports/5_place_supplies.rpt $supply_nets

# REPORTS
estimate_parasitics -placement
report_timing_summary $build/reports/5_place_timing.rpt

save_stage 5_place
write_def $build/5_place.def
write_verilog $build/5_place.v
