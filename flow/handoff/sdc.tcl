source [file dirname [info script]]/../lib/setup.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set spef $::env(SPEF)
set sdc $::env(SDC)
read_views slow [expr {$level eq "markab" ? "write_buffer" : ""}]
load_stage 9_final

# The port budgets count from the registers' mean clock arrival, which the constraints
# measure as they are read, so the tree and the slow corner's wires must be in place first.
read_spef $spef
set ::clock_tree_built 1
read_constraints $flow/$level/$mode.sdc
set_propagated_clock [all_clocks]

# The timer writes every port delay against the register that it chose, so the copy sources
# nothing.
write_sdc -digits 4 $sdc.part
set channel [open $sdc.part]
set body [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# $level $mode constraints, written by flow/handoff/sdc.tcl from [file normalize $build/9_final.odb]"
puts $channel "# with the slow corner's parasitics ([file tail $spef]) at $::env(RUN)"
puts -nonewline $channel $body
close $channel
file delete $sdc.part
