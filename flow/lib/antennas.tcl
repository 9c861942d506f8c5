# Puts an antenna diode beside each input pin of every instance of a hardened block, and
# beside each gate that such a block's outputs drive. The block's abstract has no antenna
# figures, so the router cannot judge the wire that reaches gates across its edge. Returns
# the number of diodes.
proc protect_block_pins {master diode {clearance 8.0}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $diode]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set offset [expr {round($clearance * $scale)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                # Just outside the edge that holds the pin.
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                if {$x - [$box xMin] < [$box xMax] - $x} {
                    set x [expr {[$box xMin] - $offset - [$cell getWidth]}]
                } else {
                    set x [expr {[$box xMax] + $offset}]
                }
                add_diode $cell $net $x $y [incr count]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    lassign [[$load getInst] getLocation] x y
                    add_diode $cell $net $x $y [incr count]
                }
            }
        }
    }
    return $count
}

proc add_diode {cell net x y index} {
    set inst [odb::dbInst_create [ord::get_db_block] $cell "block_antenna_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
