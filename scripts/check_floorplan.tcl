set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# TARGETS
# Per level: outline, macro arrangement, pin edges by port pattern, scan chains and layers.
set targets {
    write_buffer {
        utilization 0.52 aspect 1.5 srams 4 sram_edge west channel {60 80}
        pins {
            east {drain_* fill_* cand_* gnt_* req_* rd_* cfg_* rst_n reset_done scan_* clk}
        }
        pin_order {drain_* fill_* {cand_* gnt_*} {req_valid req_read req_burst* req_credit rd_*}
                   {req_half req_wdata* req_be*} {cfg_* rst_n reset_done} scan_*}
        pin_layers {Metal3 Metal5} middle {east clk}
        longest_chain 1100 partitions 0 top_signal_layer Metal5 supply_pin_layer TopMetal1
    }
    markab {
        aspect 2.0 srams 4 sram_edge spine channel {60 80} partition_channel 50
        pins {
            north {dfi_* clk}
            south {host_* sch_* scan_* rst_n}
            west {link_in_*}
            east {link_out_*}
        }
        pin_order {} pin_layers {Metal2 Metal3 Metal4 Metal5} middle {north clk}
        longest_chain 1100 partitions 4 top_signal_layer TopMetal1 supply_pin_layer TopMetal2
    }
}
set target [dict get $targets $level]
set faults {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::faults $message }
}

# DESIGN AND SETTINGS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
if {$level eq "markab"} { read_lef $::env(BLOCK_VIEWS)/write_buffer.lef }
read_def $::env(DEF)
namespace eval settings { source $::env(SETTINGS) }
if {[info exists ::env(EDIT)]} { source $::env(EDIT) }

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::scale} }

# OUTLINE AND UTILIZATION
if {$level eq "write_buffer"} {
    set outline $core
    expect {$settings::utilization == [dict get $target utilization]} \
        "the flow sizes the core for [expr {100 * $settings::utilization}]% utilization"
} else {
    set outline $die
}
expect {$settings::aspect == [dict get $target aspect]} "the flow's aspect ratio is $settings::aspect"
set aspect [expr {double([$outline dx]) / [$outline dy]}]
expect {abs($aspect / [dict get $target aspect] - 1) < 0.02} [format "aspect ratio %.3f" $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {[dict exists $target utilization]} {
    expect {abs($utilization - [dict get $target utilization]) <= 0.02} \
        [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# MACROS
# SRAMs stand as facing pairs, the lower one mirrored, with a pin channel between them.
set srams [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    list [[$inst getBBox] yMin] $inst
}]]
expect {[llength $srams] == [dict get $target srams]} "[llength $srams] SRAMs"
lassign [dict get $target channel] least most
foreach {lower upper} [lmap entry $srams { lindex $entry 1 }] {
    if {$upper eq ""} break
    expect {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} \
        "SRAMs [$lower getName] and [$upper getName] are placed [$lower getOrient] and [$upper getOrient]"
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    expect {$channel >= $least && $channel <= $most} [format "pin channel of %.1f um above [$lower getName]" $channel]
}
foreach entry $srams {
    set box [[lindex $entry 1] getBBox]
    switch [dict get $target sram_edge] {
        west { expect {[$box xMin] - [$core xMin] <= 0} "SRAM [[lindex $entry 1] getName] is off the west edge" }
        spine {
            expect {[$box yMax] < [$die yMax] / 2} "SRAM [[lindex $entry 1] getName] is outside the southern half"
        }
    }
}

# Partitions stand in two columns at the west and east edges, with their pins to the spine.
if {$level eq "markab"} {
    set partitions [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "write_buffer"} continue
        set inst
    }]
    expect {[llength $partitions] == 4} "[llength $partitions] partitions"
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box xMin] == [$die xMin]} {
            expect {[$inst getOrient] eq "R0"} "west partition [$inst getName] is placed [$inst getOrient]"
        } elseif {[$box xMax] == [$die xMax]} {
            expect {[$inst getOrient] eq "MY"} "east partition [$inst getName] is placed [$inst getOrient]"
        } else {
            lappend faults "partition [$inst getName] is at neither the west nor the east edge"
        }
        foreach other $partitions {
            set them [$other getBBox]
            if {$other eq $inst || [$them xMin] != [$box xMin] || [$them yMin] <= [$box yMin]} continue
            set gap [um [expr {[$them yMin] - [$box yMax]}]]
            expect {$gap <= [dict get $target partition_channel]} [format "channel of %.1f um above [$inst getName]" $gap]
        }
    }
}

# KEEP-OUTS
# Each SRAM lies in a placement blockage that reaches past it on every side within the
# core, and no cell stands in that blockage.
foreach entry $srams {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= max([$box xMin] - 1, [$core xMin]) && [$area yMin] < [$box yMin] &&
            [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
            set covered $area
        }
    }
    expect {$covered ne 0} "SRAM [$inst getName] has no keep-out"
    if {$covered eq 0} continue
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set place [$cell getBBox]
        if {[$place xMin] < [$covered xMax] && [$place xMax] > [$covered xMin] &&
            [$place yMin] < [$covered yMax] && [$place yMax] > [$covered yMin]} {
            lappend faults "cell [$cell getName] stands in the keep-out of [$inst getName]"
            break
        }
    }
}

# PINS
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return $box }
    }
    return ""
}
proc edge_of {box} {
    set die $::die
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set pin_layers [dict get $target pin_layers]
foreach layer $settings::pin_layers {
    expect {$layer in $pin_layers} "the flow puts pins on $layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} { lappend faults "port $name has no pin"; continue }
    set edge [edge_of $box]
    set wanted ""
    dict for {side patterns} [dict get $target pins] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    expect {$wanted ne ""} "port $name has no edge in the plan"
    expect {$edge eq $wanted} "port $name is on the $edge edge"
    expect {[[$box getTechLayer] getName] in $pin_layers} "port $name is on [[$box getTechLayer] getName]"
}
lassign [dict get $target middle] side port
set box [pin_box [$block findBTerm $port]]
if {$side in {east west}} {
    set offset [um [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]]
} else {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
}
expect {$offset <= 5.0} [format "$port is %.1f um from the middle of its edge" $offset]

# Groups run north to south in the plan's order along the partition's edge.
set previous ""
foreach group [dict get $target pin_order] {
    set heights {}
    foreach bterm [$block getBTerms] {
        foreach pattern $group {
            if {[string match $pattern [$bterm getName]]} { lappend heights [[pin_box $bterm] yMin] }
        }
    }
    if {![llength $heights]} { lappend faults "no port matches $group"; continue }
    set top [tcl::mathfunc::max {*}$heights]
    set bottom [tcl::mathfunc::min {*}$heights]
    if {$previous ne ""} {
        expect {$top < [lindex $previous 1]} "ports $group reach above [lindex $previous 0]"
    }
    set previous [list $group $bottom]
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SCD and Q of its flops, past buffers and pairs of
# inverters, to scan_out[i]. Every flip-flop is a scan flop on exactly one chain.
proc next_pins {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_pins [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                }
            }
        } elseif {$pin eq "SCD" || ([$master isBlock] && [string match scan_in* $pin])} {
            lappend found [list cell $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
    }
    return $found
}
# A level's own chains take the first scan ports and each partition's chains the next ones.
proc bus_width {terms name} {
    llength [lsearch -all -glob [lmap term $terms { $term getName }] "$name\\\[*\\\]"]
}
set block_chains 0
if {[dict get $target partitions]} {
    set block_chains [bus_width [[[ord::get_db] findMaster write_buffer] getMTerms] scan_in]
}
set chains [expr {[bus_width [$block getBTerms] scan_in] - [dict get $target partitions] * $block_chains}]
expect {$chains > 0} "no scan port is left for the level's own chains"
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next [next_pins $net]
        if {[llength $next] != 1} { lappend faults "chain $chain forks or stops after $length flops"; break }
        lassign [lindex $next 0] kind pin inverted
        expect {!$inverted} "chain $chain is inverted after $length flops"
        if {$kind eq "port"} {
            expect {[$pin getName] eq "scan_out\[$chain\]"} "chain $chain ends at [$pin getName]"
            break
        }
        set inst [$pin getInst]
        if {[dict exists $on_chain [$inst getName]]} { lappend faults "chain $chain loops at [$inst getName]"; break }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name]} { lappend faults "flip-flop [$inst getName] is no scan flop" }
    if {[string match sg13g2_sdf* $name]} {
        incr flops
        expect {[dict exists $on_chain [$inst getName]]} "scan flop [$inst getName] is on no chain"
    }
}
if {[llength $lengths]} {
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"
    expect {[tcl::mathfunc::max {*}$lengths] <= [dict get $target longest_chain]} "chains of up to [tcl::mathfunc::max {*}$lengths] flops"
}

# Each partition's chains pass through its own scan pins to the top's scan ports.
if {$block_chains} {
    foreach inst [lsort -dictionary [lmap inst $partitions { $inst getName }]] index {0 1 2 3} {
        for {set chain 0} {$chain < $block_chains} {incr chain} {
            set port [expr {$chains + $block_chains * $index + $chain}]
            set found [next_pins [[$block findBTerm "scan_in\[$port\]"] getNet]]
            lassign [lindex $found 0] kind pin
            expect {[llength $found] == 1 && $kind eq "cell" && [[$pin getInst] getName] eq $inst &&
                    [[$pin getMTerm] getName] eq "scan_in\[$chain\]"} \
                "scan_in\[$port\] does not reach $inst/scan_in\[$chain\]"
            set found [next_pins [[[$block findInst $inst] findITerm "scan_out\[$chain\]"] getNet]]
            lassign [lindex $found 0] kind pin
            expect {[llength $found] == 1 && $kind eq "port" && [$pin getName] eq "scan_out\[$port\]"} \
                "$inst/scan_out\[$chain\] does not reach scan_out\[$port\]"
        }
    }
}

# LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_signal_layer]] getRoutingLevel]
lassign [split $settings::signal_layers -] lowest highest
expect {[[$tech findLayer $highest] getRoutingLevel] <= $top_level} "signals may route up to $highest"
expect {$settings::grid_pin_layer eq [dict get $target supply_pin_layer]} "supply pins on $settings::grid_pin_layer"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            expect {$layer eq [dict get $target supply_pin_layer]} "supply pin of [$bterm getName] on $layer"
        }
    }
}

# RESULT
puts [format "%s: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%, %d scan flops in chains of %s" \
    $level [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] [expr {100 * $utilization}] $flops $lengths]
if {[llength $faults]} {
    foreach fault [lsort -unique $faults] { puts "FAIL $fault" }
    puts "FLOORPLAN CHECK FAILED: [llength [lsort -unique $faults]] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
