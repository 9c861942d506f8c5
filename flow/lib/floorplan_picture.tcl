# The highlight and label commands need the GUI, which stays open after an error and always
# exits with status 0. Every error therefore ends the run here before an image is written.
if {[catch {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    if {[info exists ::env(BLOCK_VIEWS)]} { read_lef $::env(BLOCK_VIEWS)/write_buffer.lef }
    read_def $::env(DEF)
    set block [ord::get_db_block]

    # MODULE GROUPS
    # One highlight group each, at most eight. The label stands at the median of the cells'
    # places, because registers beside the partition pins would pull a mean off the group.
    set groups(markab) {
        0 {u_return_buffer.*}                                  "return buffer"
        1 {u_host_intake.* u_response_port.*}                  "host intake"
        2 {u_link_stage_west.*}                                "link stage west"
        3 {u_link_stage_east.*}                                "link stage east"
        4 {u_drain_merge.* u_fill_broadcast.*}                 "drain, fill"
        5 {u_read_decoder.* u_error_log.* u_config_registers.*} "read decoder"
        6 {u_issue_queue.* u_read_queue.*}                     "queues"
        7 {u_candidate_steering.*}                             "candidates"
    }
    set groups(write_buffer) {
        0 {u_data_store.g_sram*.u_sram.u_macro}                ""
        1 {u_data_store.g_sram*.captured* u_data_store.g_sram*capture_gate*} "capture registers"
        2 {u_entry_table.*}                                    "entry table"
        3 {u_lookup.* u_candidate.*}                           "lookup, candidates"
        4 {u_drain.*}                                          "drain"
        5 {u_fill.*}                                           "fill"
        6 {u_read_ring.*}                                      "read ring"
        7 {u_request_queue.* u_data_store.port_a_*}            "request queue"
    }
    set level [$block getName]
    set units [$block getDbUnitsPerMicron]

    # HIGHLIGHTS AND LABELS
    foreach {group patterns label} $groups($level) {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    gui::highlight_inst $name $group
                    if {$label ne ""} { set labelled($name) 1 }
                    set box [$inst getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                    break
                }
            }
        }
        if {[llength $xs] == 0} { error "no instance matches $patterns" }
        if {$label eq ""} { continue }
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -real $xs] $middle]
        set y [lindex [lsort -real $ys] $middle]
        gui::add_label $x $y $label center white 11
    }

    # MACRO LABELS
    # Macros of a labelled group go without. A wrapped SRAM is named by its generate index
    # alone, such as g_sram[2].
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [info exists labelled([$inst getName])]} { continue }
        set name [string map {\\ {}} [$inst getName]]
        regexp {([^.]+)\.u_sram\.u_macro$} $name -> name
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        gui::add_label $x $y $name center white 11
    }

    # IMAGE
    # Only the highlighted cells are drawn, without wires, pins or names, so that the groups
    # stand out and the file stays small.
    foreach control {{Instances/StdCells/*} {Instances/Physical/*}} {
        gui::set_display_controls $control visible false
    }
    set die [$block getDieArea]
    set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
    set hidden {
        {Shape Types/Routing/Segments} {Shape Types/Routing/Vias}
        {Shape Types/Special Routing/Segments} {Shape Types/Special Routing/Vias}
        {Shape Types/Pins} {Misc/Instances/Pins} {Misc/Instances/Blockages}
        {Misc/Instances/Names} {Nets/Power} {Nets/Ground}
    }
    set options {}
    foreach control $hidden { lappend options -display_option [list $control false] }

    # The GUI writes nothing without an area, and a failed write is only a warning.
    set image [file normalize $::env(IMAGE)]
    save_image -area $area -width $::env(WIDTH) {*}$options $image
    if {![file exists $image]} { error "no image written to $image" }
} message]} {
    puts stderr "ERROR $message"
    exit 1
}
exit
