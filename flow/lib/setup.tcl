set build $::env(BUILD)
file mkdir $build/reports
set flow [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# PLATFORM
# The cells' views are the open flow's copies of the kit's, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lef $sram_views/lef/$sram_master.lef

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# Reads the technology, cells, SRAM and any hardened blocks, and the Liberty of one corner or
# of several, each as a corner of its own.
proc read_views {corners {blocks {}}} {
    set ::loaded_corners $corners
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach block $blocks { read_lef $::env(BLOCK_VIEWS)/$block.lef }
    set option {}
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        if {[llength $corners] > 1} { set option [list -corner $corner] }
        read_liberty {*}$option $::platform/lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib
        read_liberty {*}$option $::sram_views/lib/${::sram_master}_[dict get $::sram_corner $corner].lib
        foreach block $blocks { read_liberty {*}$option $::env(BLOCK_VIEWS)/${block}_$corner.lib }
    }
    set_dont_use $::env(DONT_USE)
}

# Reads one stage's database, after read_views.
proc load_stage {stage} {
    read_db $::build/$stage.odb
}

proc save_stage {stage} {
    write_db $::build/$stage.odb.part
    file rename -force $::build/$stage.odb.part $::build/$stage.odb
}

# Reads an SDC in which every pattern of every query must find something, so that a
# constraint that matches nothing stops the flow instead of passing with a warning.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options [lrange $args 0 end-1]
            set patterns [lindex $args end]
            set bare [expr {[lindex $args end-1] eq "-filter" || [string match -* $patterns]}]
            if {"-quiet" ni $args && "-of_objects" ni $options && !$bare} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY -quiet {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return [::loose_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message options]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { return -options $options "$file: $message" }
}

# Wire values of the platform, for parasitics estimated before routing. The platform's via
# values are a tenth of the technology LEF's, which the extraction and sign-off use, so every
# cut layer takes the LEF's value again, also in a database that an older flow wrote.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set channel [open $::tech_lef]
    set text [read $channel]
    close $channel
    set found 0
    set layer ""
    set cut 0
    foreach line [split $text \n] {
        if {[regexp {^LAYER (\w+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^END } $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr found
        }
    }
    if {$found == 0} { error "no cut layer with a resistance in $::tech_lef" }
}

# EXTRACTION
# The kit's rules are nominal. Sign-off takes the slow corner at 1.12 times their capacitance
# and the fast corner at 0.88 times, the spread of the kit's other rule sets, so the flow
# scales its own extraction alike.
set extraction_rules $platform/rcx_patterns.rules
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# A copy of the rules with the coupling and ground capacitance of every table scaled, for
# the repairs after routing, which extract on their own.
proc scaled_extraction_rules {corner} {
    set scale [dict get $::capacitance_scale $corner]
    set channel [open $::extraction_rules]
    set lines [split [read $channel] \n]
    close $channel
    set scaled {}
    set table ""
    set rows 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
        } elseif {$table ne "RESOVER" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lassign $words distance coupling ground resistance
            set line "$distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance"
            incr rows
        }
        lappend scaled $line
    }
    if {$rows == 0} { error "no capacitance table found in $::extraction_rules" }
    set file $::build/extraction_$corner.rules
    set channel [open $file w]
    puts -nonewline $channel [join $scaled \n]
    close $channel
    return $file
}

# Parasitics of the routed wires. The nominal extraction is written as NAME_typical.spef, and
# the slow and fast files differ from it only in the capacitance unit. Each loaded corner
# reads its own.
proc annotate_extracted {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    set base [file rootname $spef]
    write_spef ${base}_typical.spef
    set channel [open ${base}_typical.spef]
    set nominal [read $channel]
    close $channel
    foreach corner {slow fast} {
        set text $nominal
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF" text]} {
            error "${base}_typical.spef gives no capacitance unit of 1 PF"
        }
        set channel [open ${base}_$corner.spef w]
        puts -nonewline $channel $text
        close $channel
    }
    foreach corner $::loaded_corners {
        if {[llength $::loaded_corners] > 1} {
            read_spef -corner $corner ${base}_$corner.spef
        } else {
            read_spef ${base}_$corner.spef
        }
    }
}

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows up to Metal5,
# which the layers' own pitches miss.
proc make_platform_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Scan enable is held in every mode, so its own paths are never timed at sign-off. The layout
# frees it, so that its net gets a buffer tree and the shift paths through the scan inputs get
# hold repair. Its own paths get five periods, as it settles within one period of the shift
# clock, so that no repair is spent on them.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0.0 [get_ports scan_en]
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# Constraints once the clock tree stands: port budgets then count from the registers' mean
# clock arrival.
proc read_constraints_after_tree {file} {
    set ::clock_tree_built 1
    read_constraints $file
    set_propagated_clock [all_clocks]
    free_scan_enable
}

# Global routing capacity left out on each layer, for the detailed router's room at pins and
# vias.
proc set_layer_adjustments {adjustments} {
    foreach {layer share} $adjustments { set_global_routing_layer_adjustment $layer $share }
}

# Timing at every corner loaded, with the worst paths of each kind.
proc report_timing_summary {report} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_design_area >> $report
}
