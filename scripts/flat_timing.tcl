set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set faults {}
proc fault {message} { lappend ::faults $message }
set summary [open $reports/summary.txt w]
proc record {line} {
    puts $line
    puts $::summary $line
    flush $::summary
}
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# TARGETS
# Partition port budgets by mode, in ns, from the mean clock arrival. The skew rule
# for registers on port paths with macros is 3% of the period or 500 ps, whichever is larger.
set budgets {func 3.75 shift 16.0}
set skew_share 0.03
set skew_floor 0.5e-9
set partitions_expected 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_views/lib/${sram}_[dict get $sram_corners $corner].lib

# NETLISTS
# The partition stays a module of its own, so that its parasitics can be read under each
# instance's name.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier markab
# The linker gives each further copy of a module a name of its own (write_buffer_INSTANCE).
set partitions [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] {
    if {![string match write_buffer* [get_property $cell ref_name]] || [string match */* [get_full_name $cell]]} continue
    get_full_name $cell
}]]
if {[llength $partitions] != $partitions_expected} {
    fault "[llength $partitions] partition instances, expected $partitions_expected"
}

# PARASITICS
# Extracted at this corner by the sign-off, one file per level. A driver may lack parasitics
# only if its net has no load, as the SRAMs' unused port A outputs.
set spef_corner [dict get $cell_corners $corner]
read_spef $::env(TOP_PARASITICS)/$spef_corner.spef
foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(PARTITION_PARASITICS)/$spef_corner.spef} message]} {
        fault "parasitics of $partition not read: $message"
    }
}
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "no annotation summary in: $text" }
set unannotated 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fault "unannotated driver $name not found"; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        if {$unannotated <= 5} { fault "net of $name has no parasitics" }
    }
}
if {$unannotated} { fault "$unannotated loaded drivers without parasitics" }
puts "parasitics: $count drivers without parasitics, $unannotated of them with loads"

# CONSTRAINTS
# The top's constraints as the sign-off reads them, behind a built tree with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
set period [expr {[get_property $clock period] * 1e-9}]
set mean [expr {[mean_clock_arrival [get_full_name $clock]] * 1e-9}]
set budget [expr {[dict get $budgets $mode] * 1e-9}]
set skew_limit [expr {max($skew_share * $period, $skew_floor)}]

# SLACK
# Paths between registers and macros are judged here. Paths from and to the top's ports
# stay the top-level sign-off's, which counts their delays from the mean of the top's own
# registers and takes that arrival without the early derate, while this session takes the
# reference register's early arrival. They are reported only.
record "flat $mode at $corner: period [ns $period] ns, mean clock arrival [ns $mean] ns over all registers"
set reference_pin [lindex [at_mean_arrival [get_full_name $clock]] end]
record "top port delays from [get_full_name $reference_pin], the register nearest that mean"
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]
foreach {side name} {max setup min hold} {
    foreach group [list [get_full_name $clock] ports] {
        set worst [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} { error "no $name path found in group $group" }
        set slack [[lindex $worst 0] slack]
        set failing [llength [find_timing_paths -path_delay $side -path_group $group -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        set label [expr {$group eq "ports" ? "top ports (reported only)" : "registers"}]
        record [format "%-6s worst slack %8s ns, %5d failing endpoints, %s" $name [ns $slack] $failing $label]
        if {$slack < 0 && $group ne "ports"} { fault "$name slack [ns $slack] ns" }
        report_checks -path_delay $side -path_group $group -group_path_count 5 -format full_clock_expanded \
            -digits 3 > $reports/${name}_$group.rpt
    }
}

# PATHS ACROSS THE BOUNDARIES
# The worst setup and hold path between registers through each partition's inputs and
# through its outputs, for the hand-off. Reported only: the budgets below judge these paths.
set crossing [open $reports/boundary.rpt w]
puts $crossing [format "%-17s %-8s %-5s %9s  %s" partition through check "slack" "path"]
foreach partition $partitions {
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $partition/*]
        foreach {side name} {max setup min hold} {
            set worst [find_timing_paths -from [all_registers] -through $pins -to [all_registers] \
                -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $worst]} { error "no $name path through the ${direction}s of $partition" }
            set path [lindex $worst 0]
            puts $crossing [format "%-17s %-8s %-5s %9s  %s to %s" $partition ${direction}s $name \
                [ns [$path slack]] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $crossing

# CLOCK ARRIVAL
# At each register, midway between early and late, grouped by level. Clock gates and macros
# are no sinks of the tree. Each partition's budgets count from the mean over its own
# registers, as in its own constraints.
proc register_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [string match sg13g2_slgcp* [get_property $cell ref_name]] ||
        [get_property $cell ref_name] eq $::sram} { return "" }
    return $cell
}
set latency {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [register_of $pin]
    if {$cell eq ""} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $cell]
    set level top
    foreach partition $partitions { if {[string match $partition/* $name]} { set level $partition } }
    dict set latency $name [list $level [expr {($early + $late) / 2 * 1e-9}]]
}
set groups {}
dict for {name entry} $latency { dict lappend groups [lindex $entry 0] [lindex $entry 1] }
if {![dict exists $groups top]} { error "no register at the top level" }
proc average {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set top_mean [average [dict get $groups top]]
set level_means {}
foreach partition $partitions {
    if {![dict exists $groups $partition]} { error "no registers in $partition" }
    dict set level_means $partition [average [dict get $groups $partition]]
}

# PARTITION BOUNDARIES
# Each crossing path is split at the partition pin, and the part outside the partition is
# compared with the budget. For an input pin the outside part is the latest arrival at the
# partition's own loads, for an output pin what remains of the cycle after the pin's latest
# arrival and its slack, both from the partition's mean clock arrival. The wire inside the
# partition between pin and port buffer is counted outside.
proc arrival {pin side} {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {$side eq "max"} { return [expr {max($rise_late, $fall_late) * 1e-9}] }
    return [expr {min($rise_early, $fall_early) * 1e-9}]
}
proc inner_loads {partition pin} {
    set net [get_nets -quiet $partition/[get_property $pin name]]
    if {$net eq ""} { return {} }
    get_pins -quiet -of_objects $net -filter "direction == input"
}

# A pin joined straight to a top port (the scan chains) stacks the port's budget on the
# partition's by design, so it is judged by its flat slack alone.
proc joins_port {pin direction} {
    if {$direction eq "input"} {
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    expr {"" in [lmap cell $cells { get_full_name $cell }]}
}

record "partition  pins in/out  setup outside in / out (budget [ns $budget])  hold slack   earliest input"
set boundary_registers {}
foreach partition $partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $partition/*] {
        if {[llength [get_property $pin clocks]]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set reference [dict get $level_means $partition]
    set worst_in -Inf
    set worst_out -Inf
    set worst_hold Inf
    set earliest Inf
    set timed 0
    set port_pins {}
    set port_slack Inf
    foreach pin $inputs {
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {![string is double -strict $slack_max] || abs($slack_max) > 1e6} continue
        if {[joins_port $pin input]} {
            lappend port_pins [get_property $pin name]
            set port_slack [expr {min($port_slack, $slack_max * 1e-9)}]
            continue
        }
        set latest -Inf
        foreach load [inner_loads $partition $pin] {
            set time [arrival $load max]
            if {$time ne ""} { set latest [expr {max($latest, $time)}] }
            set time [arrival $load min]
            if {$time ne "" && $time - $reference < $earliest} {
                set earliest [expr {$time - $reference}]
                set earliest_pin [get_property $pin name]
            }
        }
        if {$latest == -Inf} { fault "$partition/[get_property $pin name]: no arrival at its loads"; continue }
        if {$latest - $reference > $worst_in} {
            set worst_in [expr {$latest - $reference}]
            set worst_in_pin [get_property $pin name]
        }
        if {[string is double -strict $slack_min] && abs($slack_min) < 1e6} {
            set worst_hold [expr {min($worst_hold, $slack_min * 1e-9)}]
        }
        incr timed
    }
    foreach pin $outputs {
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {![string is double -strict $slack_max] || abs($slack_max) > 1e6} continue
        if {[joins_port $pin output]} {
            lappend port_pins [get_property $pin name]
            set port_slack [expr {min($port_slack, $slack_max * 1e-9)}]
            continue
        }
        set time [arrival $pin max]
        if {$time eq ""} { fault "$partition/[get_property $pin name]: no arrival"; continue }
        set outside [expr {$period + $reference - $time - $slack_max * 1e-9}]
        if {$outside > $worst_out} {
            set worst_out $outside
            set worst_out_pin [get_property $pin name]
        }
        if {[string is double -strict $slack_min] && abs($slack_min) < 1e6} {
            set worst_hold [expr {min($worst_hold, $slack_min * 1e-9)}]
        }
        incr timed
    }
    if {$timed == 0 || $worst_in == -Inf || $worst_out == -Inf} {
        fault "$partition: no timed path crosses its pins"
        continue
    }
    record [format "%-16s %4d/%-4d %8s / %-8s %26s %14s" $partition [llength $inputs] [llength $outputs] \
        [ns $worst_in] [ns $worst_out] [ns $worst_hold] [ns $earliest]]
    record "    latest input $worst_in_pin, most demanding output $worst_out_pin, earliest input $earliest_pin"
    if {[llength $port_pins]} {
        record "    [llength $port_pins] pins joined to top ports, worst setup slack [ns $port_slack]: [lrange $port_pins 0 3] ..."
    }
    if {$worst_in > $budget} { fault "$partition: input $worst_in_pin arrives [ns $worst_in] ns after its mean clock, budget [ns $budget]" }
    if {$worst_out > $budget} { fault "$partition: output $worst_out_pin needs [ns $worst_out] ns outside, budget [ns $budget]" }
    if {$earliest < 0} {
        fault "$partition: input $earliest_pin changes [ns [expr {-$earliest}]] ns before its mean clock arrival"
    }

    dict set boundary_registers $partition [concat \
        [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
}

# CLOCK BALANCE
# Each partition's registers against the top's, and the registers on the paths through its
# pins, on both sides, against the partition's mean.
set clock_faults {}
proc clock_fault {message} {
    lappend ::clock_faults $message
    fault "clock: $message"
}
record "level            registers  mean arrival  against top   port registers  farthest from mean (limit [ns $skew_limit])"
record [format "%-16s %9d %13s" top [llength [dict get $groups top]] [ns $top_mean]]
foreach partition $partitions {
    set level_mean [dict get $level_means $partition]
    set farthest 0
    set count 0
    if {[dict exists $boundary_registers $partition]} {
        foreach cell [dict get $boundary_registers $partition] {
            if {![dict exists $latency [get_full_name $cell]]} continue
            set farthest [expr {max($farthest, abs([lindex [dict get $latency [get_full_name $cell]] 1] - $level_mean))}]
            incr count
        }
    }
    record [format "%-16s %9d %13s %12s %15d %20s" $partition [llength [dict get $groups $partition]] \
        [ns $level_mean] [ns [expr {$level_mean - $top_mean}]] $count [ns $farthest]]
    if {$count == 0} { clock_fault "$partition: no registers on its port paths" }
    if {abs($level_mean - $top_mean) > $skew_limit} {
        clock_fault "$partition: registers clocked [ns [expr {$level_mean - $top_mean}]] ns from the top's"
    }
    if {$farthest > $skew_limit} { clock_fault "$partition: a port register is [ns $farthest] ns from the mean" }
}
if {[llength $clock_faults]} {
    record "CLOCK BALANCE FAILED ($mode, $corner): [llength $clock_faults] faults"
} else {
    record "CLOCK BALANCE PASSED ($mode, $corner)"
}

# RESULT
foreach message $faults { record "FAIL $message" }
if {[llength $faults]} {
    record "FLAT TIMING FAILED ($mode, $corner): [llength $faults] faults"
    close $summary
    exit 1
}
record "FLAT TIMING PASSED ($mode, $corner)"
close $summary
