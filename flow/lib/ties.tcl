# Shares tie cells among the nearest tied pins, at most so many to a tie. The pins are taken
# in a snake through the rows of the present placement, and every tie left without loads is
# removed.
proc share_tie_cells {master fanout} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            lappend ties $iterm
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                set band [expr {$y / $row_height}]
                lappend loads [list $band [expr {$band % 2 ? -$x : $x}] $load]
            }
        }
    }
    set loads [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $loads]] { lindex $entry 2 }]

    set kept 0
    for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
        set net [[lindex $ties $kept] getNet]
        foreach load [lrange $loads $start [expr {$start + $fanout - 1}]] {
            if {[$load getNet] eq $net} continue
            $load disconnect
            $load connect $net
        }
        incr kept
    }
    foreach tie [lrange $ties $kept end] {
        set net [$tie getNet]
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
    }
    return $kept
}
