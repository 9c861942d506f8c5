source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/pins.tcl
source $flow/write_buffer/settings.tcl

read_views slow
read_verilog $build/1_synth.v
link_design write_buffer
read_constraints $flow/write_buffer/func.sdc
check_constraints $build/reports/2_floorplan_constraints.rpt

# CORE SIZE
# Cells count at their placed size: flip-flops as the scan flops that replace them, a tie
# cell for every few tied pins, and the growth that placement's repairs gave on the last runs.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::scale / $::scale}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            set cell_area [expr {$cell_area + ceil(double($loads) / $tie_fanout) * [master_area $master]}]
        }
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set cell_area [expr {$cell_area * $placement_growth}]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $scale}]
set row_height [expr {double([$site getHeight]) / $scale}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect / $site_width) * $site_width}]
lassign $core_margin margin_x margin_y
puts [format "cells %.0f um2, macros %.0f um2, derived core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
lassign $frozen_core core_width core_height
puts [format "frozen core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_platform_tracks

# SRAMS
# Two facing pairs in a column at the west edge, away from the pins. In each pair the lower
# SRAM is mirrored (MX) so that both pin rows open into one channel. SRAMs 0 and 1 hold the
# low word of each row and feed one encoder, SRAMs 2 and 3 the high word.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }
set sram_height [expr {double([[[$block findInst [lindex $srams 0]] getMaster] getHeight]) / $scale}]
foreach {lower upper} $srams pair {0 1} {
    set middle [expr {$margin_y + $core_height * (2 * $pair + 1) / 4.0}]
    set lower_y [expr {$margin_y + floor(($middle - $sram_channel / 2 - $sram_height - $margin_y) / $row_height) * $row_height}]
    set upper_y [expr {$margin_y + ceil(($middle + $sram_channel / 2 - $margin_y) / $row_height) * $row_height}]
    place_macro -macro_name $lower -location [list $margin_x $lower_y] -orientation MX -exact
    place_macro -macro_name $upper -location [list $margin_x $upper_y] -orientation R0 -exact
}

# Keep-outs around the SRAMs leave room for their pin access and the grid's vias.
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max([$box xMin] / $scale - $sram_halo, $margin_x)}] \
        [expr {max([$box yMin] / $scale - $sram_halo, $margin_y)}] \
        [expr {min([$box xMax] / $scale + $sram_halo, $margin_x + $core_width)}] \
        [expr {min([$box yMax] / $scale + $sram_halo, $margin_y + $core_height)}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros $build/reports/2_floorplan_macros.rpt $macro_orientations

# PINS
set top [expr {$margin_y + $core_height - $pin_corner}]
set bottom [expr {$margin_y + $pin_corner}]
place_edge_pins $pin_edge [list $top $bottom] $pin_layers $pin_groups clk
check_all_pins_placed

save_stage 2_floorplan
