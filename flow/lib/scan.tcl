# Replaces every flip-flop by its scan twin under the same name, with the scan enable on SCE.
# SCD stays open until the chains are stitched. RESET_B keeps its tie to the inactive level.
proc swap_scan_flops {twins enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $twins [$master getName]]} continue
        set twin [$db findMaster [dict get $twins [$master getName]]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        set reset [dict get $pins RESET_B]
        if {![net_is_tied_high $reset]} { error "$name: RESET_B is not tied inactive" }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    return $count
}

proc net_is_tied_high {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL" &&
            [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { return 1 }
    }
    return 0
}

# Orders the scan flops as a snake through the rows of their first global placement and cuts
# the snake into equal chains, from scan_in[i] through SCD and Q to scan_out[i]. The scan
# outputs lose their constant drivers.
proc stitch_scan_chains {pattern chains {in_port scan_in} {out_port scan_out} {first 0}} {
    set block [ord::get_db_block]
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {$y / $row_height}]
        lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
    set total [llength $flops]
    if {$total < $chains} { error "only $total scan flops for $chains chains" }

    # Each chain ends on the flop nearest its scan output, which is then a short path in the
    # functional mode too. Otherwise the output would be driven from the far end of the
    # chain's band of rows.
    set last {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "$out_port\[[expr {$first + $chain}]\]"]
        lassign [port_location $port] port_x port_y
        set nearest -1
        set best Inf
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lappend last [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
    }
    set total [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $total / $chains}]
        set end [expr {($chain + 1) * $total / $chains - 1}]
        set index [expr {$first + $chain}]
        set previous [[$block findBTerm "$in_port\[$index\]"] getNet]
        foreach inst [concat [lrange $flops $start $end] [list [lindex $last $chain]]] {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$q getNet]
        }
        set out [$block findBTerm "$out_port\[$index\]"]
        remove_constant_driver [$out getNet]
        $out disconnect
        $out connect $previous
        lappend lengths [expr {$end - $start + 2}]
    }
    return $lengths
}

# The middle of a port's first pin, in database units.
proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes the tie cell, and the buffers behind it, that drove a scan output that the RTL
# ties low. A net with any other driver is left as it is.
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0} { odb::dbInst_destroy $inst }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set input [lindex [lmap pin [$inst getITerms] {
                if {![$pin isInputSignal]} continue
                $pin getNet
            }] 0]
            if {![net_is_constant $input]} continue
            $iterm disconnect
            if {[llength [$net getITerms]] == 0} {
                odb::dbInst_destroy $inst
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    remove_constant_driver $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

proc net_is_constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { return [net_is_constant [$pin getNet]] }
        }
    }
    return 0
}

# Whether the net drives the port, itself or through buffers and pairs of inverters.
proc reaches_port {net port {inverted 0}} {
    if {!$inverted && $port in [$net getBTerms]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            if {[reaches_port [$out getNet] $port [expr {$inverted ^ ($kind eq "inv")}]]} { return 1 }
        }
    }
    return 0
}

# Joins the chains of each hardened block to the parent's scan ports: the chains of the
# blocks in name order take the ports from the first one onwards.
proc connect_block_chains {master chains first {in_port scan_in} {out_port scan_out}} {
    set block [ord::get_db_block]
    set blocks [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    set port $first
    foreach name $blocks {
        set inst [$block findInst $name]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set input [$inst findITerm "$in_port\[$chain\]"]
            set net [[$block findBTerm "$in_port\[$port\]"] getNet]
            if {[$input getNet] ne $net} {
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $net
            }
            set output [$inst findITerm "$out_port\[$chain\]"]
            set out [$block findBTerm "$out_port\[$port\]"]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "${name}_$out_port\[$chain\]"]
            }
            if {![reaches_port [$output getNet] $out]} {
                remove_constant_driver [$out getNet]
                $out disconnect
                $out connect [$output getNet]
            }
            incr port
        }
    }
    return [llength $blocks]
}

# The number of bits of a bus port of the design, or of a bus pin of a master.
proc bus_width {name {master ""}} {
    set terms [expr {$master eq "" ? [[ord::get_db_block] getBTerms] : [[[ord::get_db] findMaster $master] getMTerms]}]
    llength [lsearch -all -glob [lmap term $terms { $term getName }] "$name\\\[*\\\]"]
}
