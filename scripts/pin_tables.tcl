set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set partition write_buffer

# INTERFACES
# Per edge, the interfaces in their order along it (west to east on the north and south edges,
# north to south on the east and west edges), each with the patterns that gather its pins and
# the ports it must have. The clock sits at the middle of its edge. The partition's edge is
# that of its abstract, placed R0.
set top_interfaces {
    north {
        {"DFI write" dfi_wrdata_* {dfi_wrdata_en_p0 dfi_wrdata_en_p1 dfi_wrdata_p0 dfi_wrdata_p1
            dfi_wrdata_ecc_p0 dfi_wrdata_ecc_p1}}
        {"DFI read" dfi_rddata_* {dfi_rddata_valid_w0 dfi_rddata_valid_w1 dfi_rddata_w0 dfi_rddata_w1
            dfi_rddata_ecc_w0 dfi_rddata_ecc_w1}}
    }
    south {
        {"host request" host_req_* {host_req_valid host_req_ready host_req_op host_req_addr
            host_req_wdata host_req_be host_req_tag}}
        {"host response" host_rsp_* {host_rsp_valid host_rsp_ready host_rsp_tag host_rsp_data
            host_rsp_status host_rsp_last}}
        {"scheduler" sch_* {sch_wr_valid sch_wr_rmw sch_wr_urgent sch_wr_rank sch_wr_row sch_wr_col
            sch_wgnt_valid sch_wgnt_bank sch_wgnt_rmw sch_rd_valid sch_rd_ready sch_rd_rank sch_rd_bank
            sch_rd_row sch_rd_col sch_rgnt_valid sch_idle}}
        {"reset and scan" {rst_n scan_*} {rst_n scan_en scan_in scan_out}}
    }
    west {
        {"crossing bus in" link_in_* {link_in_valid link_in_data link_in_ready}}
    }
    east {
        {"crossing bus out" link_out_* {link_out_valid link_out_data link_out_ready}}
    }
}
set partition_interfaces {
    east {
        {"drain" drain_* {drain_valid drain_data drain_ecc}}
        {"fill" fill_* {fill_valid fill_half fill_entry fill_data fill_bad}}
        {"candidates and grant" {cand_* gnt_*} {cand_valid cand_rmw cand_urgent cand_entry cand_burst
            gnt_valid gnt_rmw gnt_entry gnt_burst}}
        {"lookups" {req_valid req_read req_burst* req_credit rd_*} {req_valid req_read req_burst
            req_credit rd_clear_count rd_issue}}
        {"writes" {req_half req_wdata* req_be*} {req_half req_wdata req_be}}
        {"configuration" {cfg_* rst_n reset_done} {cfg_fold_enable cfg_flush_delay rst_n reset_done}}
        {"scan" scan_* {scan_en scan_in scan_out}}
    }
}
set top_clock {clk north}
set partition_clock {clk east}
set top_layers {Metal2 Metal3 Metal4 Metal5}
set partition_layers {Metal3 Metal5}
set top_supply_layer TopMetal2
set partition_supply_layer TopMetal1
# Pins snap to their layer's tracks, so the clock lands within a track or two of the middle.
set middle_tolerance 2.0

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "FAIL $message"
}

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
read_lef $::env(ABSTRACT)
read_def $::env(DEF)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} { error "$::env(ABSTRACT) holds no $partition" }

proc um {value} { format %.2f [expr {$value / $::scale}] }

# Edge of an outline that a pin shape touches, or "inside".
proc edge_of {shape outline} {
    lassign $shape x0 y0 x1 y1
    lassign $outline left bottom right top
    if {$y1 == $top} { return north }
    if {$y0 == $bottom} { return south }
    if {$x0 == $left} { return west }
    if {$x1 == $right} { return east }
    return inside
}

# Position of a shape along an edge, rising in the edge's order.
proc along {shape edge} {
    lassign $shape x0 y0 x1 y1
    if {$edge in {north south}} { return [expr {($x0 + $x1) / 2}] }
    return [expr {-($y0 + $y1) / 2}]
}

# Pins as {name direction signal_type {layer x0 y0 x1 y1} ...}, from the top's block terminals
# or the abstract's master terminals.
proc top_pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
    }
    return $pins
}

proc abstract_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes]
    }
    return $pins
}

# Simple reStructuredText table under a caption, columns as wide as their widest cell.
proc table {caption header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
    set lines [list ".. table:: $caption" "" $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} { lappend lines $rule; continue }
        lappend lines [string trimright "   [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]"]
    }
    lappend lines $rule ""
    return [join $lines \n]
}

proc literal {name} { return "``$name``" }

proc bus_of {name} { regsub {\[\d+\]$} $name {} }

# Steps between neighbouring positions, and their range as text.
proc steps {positions} {
    lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] { expr {abs($b - $a)} }
}

proc range_text {values} {
    if {![llength $values]} { return "n/a" }
    set low [um [tcl::mathfunc::min {*}$values]]
    set high [um [tcl::mathfunc::max {*}$values]]
    if {$low eq $high} { return $low }
    return "$low to $high"
}

# Steps between neighbours on one layer, over every layer of an interface.
proc layer_steps {members} {
    set values {}
    foreach layer [lsort -unique [lmap member $members { lindex $member 3 }]] {
        lappend values {*}[steps [lmap member [lsearch -all -inline -index 3 $members $layer] { lindex $member 0 }]]
    }
    return $values
}

# SIGNAL PINS
# Checks every signal pin against its interface's edge, layers and order, and returns the
# rows of the interface table and of the port table.
proc signal_tables {level pins outline interfaces clock layers} {
    set signal_pins [lsearch -all -inline -not -index 2 -regexp $pins {^(POWER|GROUND)$}]
    lassign $clock clock_port clock_edge

    # pins by interface
    set owner [dict create]
    foreach {edge groups} $interfaces {
        foreach group $groups {
            lassign $group name patterns expected
            foreach pin $signal_pins {
                set port [lindex $pin 0]
                foreach pattern $patterns {
                    if {![string match $pattern $port]} continue
                    if {[dict exists $owner $port]} {
                        fault "$level: $port matches both [lindex [dict get $owner $port] 0] and $name"
                    }
                    dict set owner $port [list $name $edge]
                }
            }
            set buses [lsort -unique [lmap pin $signal_pins { bus_of [lindex $pin 0] }]]
            foreach port $expected {
                if {$port ni $buses} { fault "$level: no port $port ($name)" }
            }
        }
    }
    dict set owner $clock_port [list clock $clock_edge]

    # edge, layer and position of each pin
    set placed [dict create]
    foreach pin $signal_pins {
        lassign $pin port direction type shapes
        if {![dict exists $owner $port]} { fault "$level: $port belongs to no interface"; continue }
        lassign [dict get $owner $port] name edge
        if {![llength $shapes]} { fault "$level: $port has no pin shape"; continue }
        foreach shape $shapes {
            set layer [lindex $shape 0]
            set found [edge_of [lrange $shape 1 end] $outline]
            if {$found ne $edge} { fault "$level: $port ($name) is on the $found edge, not the $edge edge" }
            if {$layer ni $layers} { fault "$level: $port is on $layer, not on [join $layers {, }]" }
        }
        set shape [lindex $shapes 0]
        dict lappend placed $name [list [along [lrange $shape 1 end] $edge] $port $direction [lindex $shape 0]]
    }

    # clock at the middle
    if {[dict exists $placed clock]} {
        lassign $outline left bottom right top
        set middle [expr {$clock_edge in {north south} ? ($left + $right) / 2.0 : -($bottom + $top) / 2.0}]
        set offset [expr {abs([lindex [dict get $placed clock] 0 0] - $middle) / $::scale}]
        if {$offset > $::middle_tolerance} {
            fault "$level: $clock_port is [format %.2f $offset] um from the middle of the $clock_edge edge"
        }
    } else {
        fault "$level: no port $clock_port"
    }

    # interface rows in edge order, and the order of the interfaces along each edge
    set interface_rows {}
    set port_rows {}
    foreach {edge groups} [concat $interfaces [list $clock_edge [list [list clock $clock_port]]]] {
        set previous {}
        foreach group $groups {
            lassign $group name patterns
            if {![dict exists $placed $name]} continue
            set members [lsort -real -index 0 [dict get $placed $name]]
            set first [lindex $members 0]
            set last [lindex $members end]
            if {$previous ne {} && $name ne "clock"} {
                lassign $previous previous_name previous_end
                if {[lindex $first 0] <= $previous_end} {
                    fault "$level: $name does not follow $previous_name along the $edge edge"
                }
            }
            if {$name ne "clock"} { set previous [list $name [lindex $last 0]] }
            set positions [lmap member $members { lindex $member 0 }]
            set shown [lmap position [list [lindex $positions 0] [lindex $positions end]] {
                um [expr {$edge in {north south} ? $position : -$position}]
            }]
            lappend interface_rows [list $name [join [lmap pattern $patterns { literal $pattern }] " "] \
                [llength $members] $edge [join [lsort -unique [lmap member $members { lindex $member 3 }]] " "] \
                [literal [lindex $first 1]] [literal [lindex $last 1]] {*}$shown [range_text [steps $positions]] \
                [range_text [layer_steps $members]]]

            # ports of the interface, each bus from its first pin to its last
            set buses [dict create]
            foreach member $members {
                lassign $member position port direction
                set bus [bus_of $port]
                if {[dict exists $buses $bus]} {
                    lassign [dict get $buses $bus] first_port bus_direction count from
                    dict set buses $bus [list $first_port $bus_direction [incr count] $from $position]
                } else {
                    dict set buses $bus [list $port $direction 1 $position $position]
                }
            }
            dict for {bus entry} $buses {
                lassign $entry first_port bus_direction count from to
                set shown [lmap position [list $from $to] {
                    um [expr {$edge in {north south} ? $position : -$position}]
                }]
                lappend port_rows [list [literal $bus] [string tolower $bus_direction] $count $edge $name \
                    [literal $first_port] {*}$shown]
            }
        }
    }
    return [list $interface_rows $port_rows]
}

# SUPPLY PINS
# Straps grouped by net, layer and length, with their pitch across the straps.
proc supply_rows {level pins layer} {
    set rows {}
    foreach type {POWER GROUND} {
        set nets [lsearch -all -inline -index 2 $pins $type]
        if {![llength $nets]} { fault "$level: no [string tolower $type] pin"; continue }
        foreach pin $nets {
            lassign $pin net direction signal_type shapes
            set kinds [dict create]
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer ne $layer} { fault "$level: $net has a pin shape on $shape_layer, not on $layer"; continue }
                set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
                set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
                set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
                set centre [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
                dict lappend kinds [list $horizontal $width $length] $centre
            }
            if {![dict size $kinds]} { fault "$level: $net has no pin on $layer"; continue }
            dict for {kind centres} $kinds {
                lassign $kind horizontal width length
                set centres [lsort -integer $centres]
                lappend rows [list [literal $net] $layer [llength $centres] [expr {$horizontal ? "east-west" : "north-south"}] \
                    [um $width] [um $length] [range_text [steps $centres]] [um [lindex $centres 0]] [um [lindex $centres end]]]
            }
        }
    }
    return $rows
}

# TOP LEVEL
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins [top_pins $block]
lassign [signal_tables [$block getName] $pins $outline $top_interfaces $top_clock $top_layers] \
    top_interface_rows top_port_rows
set top_supply_rows [supply_rows [$block getName] $pins $top_supply_layer]

# Each placement turns the abstract's pin edge to face the spine.
set placements {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} { lappend placements [list [$inst getName] $inst] }
}
set placement_rows {}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach entry [lsort -dictionary -index 0 $placements] {
    lassign $entry name inst
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set edges {R0 east MY west MX east R180 west}
    if {![dict exists $edges $orient]} { fault "$name is placed $orient, which turns its pins off the east and west"; continue }
    set pin_edge [dict get $edges $orient]
    set spine [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "east" : "west"}]
    if {$pin_edge ne $spine} { fault "$name is placed $orient, so its pins face $pin_edge, away from the spine" }
    lappend placement_rows [list [literal $name] "[um [$box xMin]], [um [$box yMin]]" "[um [$box xMax]], [um [$box yMax]]" $orient $pin_edge]
}
if {![llength $placement_rows]} { fault "no placement of $partition in [$block getName]" }

# PARTITION ABSTRACT
set frame [list 0 0 [$master getWidth] [$master getHeight]]
set abstract [abstract_pins $master]
lassign [signal_tables $partition $abstract $frame $partition_interfaces $partition_clock $partition_layers] \
    partition_interface_rows partition_port_rows
set partition_supply_rows [supply_rows $partition $abstract $partition_supply_layer]
set blockage_rows {}
foreach box [$master getObstructions] {
    lappend blockage_rows [list [[$box getTechLayer] getName] "[um [$box xMin]], [um [$box yMin]]" "[um [$box xMax]], [um [$box yMax]]"]
}

# OUTPUT
# The tables are written only when every check holds, so a fault never leaves a new table.
if {[llength $faults]} {
    puts "PIN TABLES FAILED: [llength $faults] faults"
    exit 1
}
set interface_header {Interface Ports Pins Edge Layers "First pin" "Last pin" "From (um)" "To (um)" "Step (um)" \
    "Layer pitch (um)"}
set port_header {Port Direction Pins Edge Interface "First pin" "From (um)" "To (um)"}
set supply_header {Net Layer Straps Direction "Width (um)" "Length (um)" "Pitch (um)" "First centre (um)" "Last centre (um)"}
set text [join [list \
    ".. Generated by scripts/pin_tables.tcl (make pin-tables) from the top level's DEF and the" \
    ".. partition's LEF abstract. Edit the script, not this file." "" \
    [table "Outlines" {Level "Width (um)" "Height (um)"} [list \
        [list [$block getName] [um [$die dx]] [um [$die dy]]] \
        [list "$partition (abstract)" [um [$master getWidth]] [um [$master getHeight]]]]] \
    [table "Top-level signal pins by interface" $interface_header $top_interface_rows] \
    [table "Top-level ports in edge order" $port_header $top_port_rows] \
    [table "Top-level supply pins" $supply_header $top_supply_rows] \
    [table "Partition placements" {Instance "Lower left (um)" "Upper right (um)" Orientation "Pin edge"} $placement_rows] \
    [table "Partition abstract signal pins by interface" $interface_header $partition_interface_rows] \
    [table "Partition abstract ports in edge order" $port_header $partition_port_rows] \
    [table "Partition abstract supply pins" $supply_header $partition_supply_rows] \
    [table "Partition abstract blockages" {Layer "Lower left (um)" "Upper right (um)"} $blockage_rows]] \n]
set channel [open $::env(OUTPUT).part w]
puts -nonewline $channel $text
close $channel
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "PIN TABLES WRITTEN: [llength $top_interface_rows] top-level and [llength $partition_interface_rows] partition interfaces"
