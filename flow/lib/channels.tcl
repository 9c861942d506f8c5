# Puts back into the pin channel of its SRAM pair every register that captures an SRAM's
# read data and lies outside it, so that no long wire lies between an SRAM output and its
# register. The pairs are the SRAMs of the given master taken upwards, two at a time, and
# the channel spans the pair's width between their facing edges. A register goes to the
# nearest point of the channel, and the next legalization finds it a site. Fences held the
# registers too, but kept every other cell out of the channels, and the SRAMs' other nets
# then overflowed the channels' mouths. Returns the number of registers moved.
proc return_captures_to_channels {master} {
    set block [ord::get_db_block]
    set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        list [[$inst getBBox] yMin] $inst
    }]]
    set moved 0
    foreach {lower upper} [lmap entry $srams { lindex $entry 1 }] {
        set below [$lower getBBox]
        set above [$upper getBBox]
        foreach sram [list $lower $upper] {
            foreach register [capture_registers $sram] {
                set box [$register getBBox]
                set x [expr {min(max([$box xMin], [$below xMin]), [$below xMax] - [$box dx])}]
                set y [expr {min(max([$box yMin], [$below yMax]), [$above yMin] - [$box dy])}]
                if {$x == [$box xMin] && $y == [$box yMin]} continue
                $register setLocation $x $y
                incr moved
            }
        }
    }
    return $moved
}

# The registers whose data input an SRAM's read data pin drives, directly or through the
# buffers and inverters that repair put between them.
proc capture_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend registers {*}[registers_behind [$iterm getNet]]
    }
    return $registers
}

proc registers_behind {net} {
    set registers {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
            lappend registers $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend registers {*}[registers_behind [$out getNet]]
                }
            }
        }
    }
    return $registers
}

# Puts each register that drives a partition input matching the pattern, and nothing else
# but scan data pins, next to that input, just outside the partition's halo, together with
# any buffers that placement put between them. Placement would otherwise leave it anywhere
# on the line between its fan-in and the pin, and the wire behind it would then eat into
# the partition's input budget, which the partition's timing view does not show. Returns
# the number of registers moved.
proc place_registers_at_pins {master pattern gap} {
    set block [ord::get_db_block]
    set gap [expr {round($gap * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![regexp $pattern [[$iterm getMTerm] getName]]} continue
            set chain [sole_driving_chain $iterm]
            if {$chain eq ""} continue
            set pin [$iterm getBBox]
            foreach cell $chain {
                set box [$cell getBBox]
                set y [expr {([$pin yMin] + [$pin yMax] - [$box dy]) / 2}]
                if {[$pin xMin] - [$outline xMin] > [$outline xMax] - [$pin xMax]} {
                    set x [expr {[$outline xMax] + $gap}]
                } else {
                    set x [expr {[$outline xMin] - $gap - [$box dx]}]
                }
                $cell setLocation $x $y
            }
            incr moved
        }
    }
    return $moved
}

# The register that drives the pin, and the buffers between them, when each net on the way
# has no other load but scan data pins; else nothing.
proc sole_driving_chain {pin} {
    set chain {}
    while 1 {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$iterm ne $pin && [[$iterm getMTerm] getName] ne "SCD"} {
                return ""
            }
        }
        if {$driver eq ""} { return "" }
        lappend chain $driver
        set master [$driver getMaster]
        if {[$master isSequential]} { return $chain }
        if {![regexp {^sg13g2_buf_} [$master getName]]} { return "" }
        set pin [$driver findITerm A]
    }
}
