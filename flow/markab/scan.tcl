source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/scan.tcl
source $flow/markab/settings.tcl

read_views slow write_buffer
load_stage 2_floorplan
read_constraints $flow/markab/func.sdc

set swapped [swap_scan_flops $scan_twins scan_en]
puts "scan flops: $swapped"

save_stage 3_scan
