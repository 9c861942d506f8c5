source [file dirname [info script]]/../lib/setup.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)
read_views $corner write_buffer
load_stage 9_final

# The timing model leaves out the port drivers, as the partition's does, since the parent's
# own cells drive these pins.
file mkdir $views
set channel [open $flow/markab/func.sdc]
set lines [lsearch -all -inline -not [split [read $channel] \n] {set_driving_cell *}]
close $channel
set sdc $views/func_without_drivers_$corner.sdc
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

# The wires go in ahead of the constraints, which measure the mean clock arrival as they are
# read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name markab_$corner -cell_name markab $views/markab_$corner.lib

# The top level keeps every layer it uses blocked, TopMetal1 and TopMetal2 included.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/markab.lef
}
