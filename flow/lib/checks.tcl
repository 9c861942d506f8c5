# Each check writes its findings to a report and stops the flow on any of them.

proc report_lines {file} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops.
proc check_constraints {report} {
    check_setup -verbose > $report
    set found [report_lines $report]
    if {$found ne ""} { error "the constraints leave gaps ($report):\n[join [lrange [split $found \n] 0 20] \n]" }
}

# Every macro is fixed, on the manufacturing grid, inside the die and clear of every other
# macro, in an orientation that the floorplan allows.
proc check_macros {report orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    set index 0
    foreach inst $macros {
        incr index
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {![$inst isFixed]} { lappend faults "$name is not fixed" }
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name reaches outside the die"
        }
        if {[$inst getOrient] ni $orientations} { lappend faults "$name is placed [$inst getOrient]" }
        foreach other [lrange $macros $index end] {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    set channel [open $report w]
    puts $channel "macros [llength $macros]"
    foreach fault $faults { puts $channel $fault }
    close $channel
    if {[llength $faults]} { error "illegal macros ($report):\n[join $faults \n]" }
}

# Every supply pin of every instance is on a supply net, and the grid reaches every one.
proc check_supplies {report nets} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    set channel [open $report w]
    foreach fault $faults { puts $channel $fault }
    close $channel
    if {[llength $faults]} { error "unconnected supplies ($report):\n[join [lrange $faults 0 20] \n]" }
    foreach net $nets { check_power_grid -net $net }
}
