source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/channels.tcl
source $flow/markab/settings.tcl

read_views $repair_corners write_buffer
set_dont_use $weak_buffers
load_stage 5_place
read_constraints $flow/markab/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers

# CLOCK TREE
# The skew bound keeps the builder from trading skew for slack, which would move the
# registers at the ports away from the mean arrival that the budgets count from. Each
# partition's clock pin is balanced with the insertion delay that its timing view gives, so
# the tree reaches the pin that much before the top level's own registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
read_constraints_after_tree $flow/markab/func.sdc

# PARTITION CLOCK PINS
# The builder brings each partition's clock pin ahead of the top's registers by the latest
# insertion delay in the partition's view, so the partition's registers came on average
# 0.3 ns before the top's at the slow corner, which flat timing charged to the partition
# inputs' budget. Buffers at each partition's clock pin now bring the partition's mean
# register arrival, which its views step records, to within half a buffer of the top's.
estimate_parasitics -placement
set channel [open $::env(BLOCK_VIEWS)/write_buffer_slow.clock]
set block_insertion [string trim [read $channel]]
close $channel
set top_mean [mean_clock_arrival clk slow]
foreach block [get_cells -filter "ref_name == write_buffer" *] {
    set name [get_full_name $block]
    for {set stage 0} {$stage < $clock_pin_stages} {incr stage} {
        set pin [get_pins $name/clk]
        set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $block_insertion}]
        if {$gap < $clock_pin_tolerance} break
        insert_buffer -load_pins $pin -buffer_cell $clock_pin_buffer \
            -buffer_name ${name}_clock_delay_$stage -net_name ${name}_clock_delay
        estimate_parasitics -placement
    }
    puts "$name: clock pin [format %.3f [get_property [get_pins $name/clk] arrival_max_rise]] ns,\
        registers at [format %.3f [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $block_insertion}]] ns\
        against the top's mean [format %.3f $top_mean] ns, $stage buffers"
}

# REPAIR AFTER THE TREE
estimate_parasitics -placement
# Setup repair keeps the port buffers, which it would otherwise take out on late paths.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts "capture registers returned to their channels: [return_captures_to_channels $sram_master]"
detailed_placement
global_connect

# CHECKS
estimate_parasitics -placement
check_constraints $build/reports/6_cts_constraints.rpt
check_placement -verbose -report_file_name $build/reports/6_cts_legality.rpt
check_supplies $build/reports/6_cts_supplies.rpt $supply_nets

# REPORTS
report_timing_summary $build/reports/6_cts_timing.rpt

save_stage 6_cts
