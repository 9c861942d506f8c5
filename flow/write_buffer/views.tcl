source [file dirname [info script]]/../lib/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS)
read_views $corner
load_stage $stage

# The timing views leave out the port drivers, since the model would count a driver into
# every arc, and the parent's own cells drive these pins.
file mkdir $views
set channel [open $flow/write_buffer/func.sdc]
set lines [lsearch -all -inline -not [split [read $channel] \n] {set_driving_cell *}]
close $channel
set sdc $views/func_without_drivers_$corner.sdc
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

# A placed partition is timed on estimated wires with an ideal clock, a routed one on its
# extracted wires behind its own tree.
set_wire_values
if {$stage eq "5_place"} {
    read_constraints $sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    annotate_extracted $views/write_buffer.spef
}
write_timing_model -library_name write_buffer_$corner -cell_name write_buffer $views/write_buffer_$corner.lib

# The mean clock arrival at the registers, from the clock pin, for the parent's tree. The
# view's own clock tree paths give only the earliest and the latest register.
set channel [open $views/write_buffer_$corner.clock w]
puts $channel [format %.4f [mean_clock_arrival clk]]
close $channel

# The abstract blocks Metal1 to Metal5 over the whole partition. TopMetal1 holds only the
# supply straps, which are pins, so its blockage is dropped and the parent may route there
# between them.
if {$corner eq "slow"} {
    set lef $views/write_buffer.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set blockage 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s+OBS\s*$} $line]} { set blockage 1 }
        if {[regexp {^\s+END\s*$} $line]} { set blockage 0 }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} { set skip [expr {$blockage && $layer eq "TopMetal1"}] }
        if {!$blockage} { set skip 0 }
        if {!$skip} { lappend kept $line }
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
