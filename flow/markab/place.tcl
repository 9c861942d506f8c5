source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/scan.tcl
source $flow/lib/ties.tcl
source $flow/lib/channels.tcl
source $flow/markab/settings.tcl

read_views slow write_buffer
set_dont_use $weak_buffers
load_stage 4_grid
read_constraints $flow/markab/func.sdc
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
puts "input registers placed at their partition: [place_registers_at_pins write_buffer $registered_inputs $input_register_gap]"

# SCAN CHAINS
# The top level's own chains take the first scan ports, and the partitions' chains the rest,
# partition by partition.
set partition_chains [bus_width scan_in write_buffer]
set partitions [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] write_buffer]]
set chains [expr {[bus_width scan_in] - $partitions * $partition_chains}]
set lengths [stitch_scan_chains sg13g2_sdfrbp* $chains]
puts "scan chains: $lengths"
connect_block_chains write_buffer $partition_chains $chains
puts "partition chains: [expr {$partitions * $partition_chains}]"

# SECOND PLACEMENT
global_placement -timing_driven -incremental -density $placement_density
puts "capture registers returned to their channels: [return_captures_to_channels $sram_master]"
puts "input registers returned to their partition: [place_registers_at_pins write_buffer $registered_inputs $input_register_gap]"

# PORT BUFFERS, SLEW, CAPACITANCE AND FANOUT
# Every port that switches meets a buffer of its own before any other logic.
free_scan_enable
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -cap_margin $limit_margin -slew_margin $limit_margin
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
