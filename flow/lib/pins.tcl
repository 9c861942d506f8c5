# Ports whose names match the patterns, each pattern in turn, highest bit first.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary -decreasing $matched]
    }
    return $names
}

# Places the groups of ports along one edge, in order, evenly from one end of the span to
# the other, with a few empty slots between groups and the layers taken in turn. For the
# east and west edges the span runs north to south, for the north and south edges west to
# east. A middle port goes exactly to the middle of the span.
proc place_edge_pins {edge span layers groups {middle {}} {gap 4}} {
    set slots {}
    foreach group $groups {
        if {[llength $slots]} { lappend slots {*}[lrepeat $gap {}] }
        lappend slots {*}[ports_matching $group]
    }
    if {$middle ne {}} {
        if {[llength $slots] % 2} { lappend slots {} }
        set slots [linsert $slots [expr {[llength $slots] / 2}] $middle]
    }

    lassign $span from to
    set die [[ord::get_db_block] getDieArea]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set step [expr {($to - $from) / ([llength $slots] - 1.0)}]
    # Each pin is snapped to a track of its layer, which the placer reports pin by pin.
    suppress_message PPL 70
    set index 0
    foreach port $slots {
        set along [expr {$from + $index * $step}]
        switch $edge {
            east  { set location [list [expr {[$die xMax] / $scale}] $along] }
            west  { set location [list [expr {[$die xMin] / $scale}] $along] }
            north { set location [list $along [expr {[$die yMax] / $scale}]] }
            south { set location [list $along [expr {[$die yMin] / $scale}]] }
        }
        if {$port ne {}} {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        }
        incr index
    }
    unsuppress_message PPL 70
}

# Stops the flow when a port has no place.
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
        if {!$placed} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "ports without a place: [lrange $missing 0 9]" }
}
