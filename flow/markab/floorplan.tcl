source [file dirname [info script]]/../lib/setup.tcl
source $flow/lib/checks.tcl
source $flow/lib/pins.tcl
source $flow/markab/settings.tcl

read_views slow write_buffer
read_verilog $build/1_synth.v
link_design markab
read_constraints $flow/markab/func.sdc
check_constraints $build/reports/2_floorplan_constraints.rpt

# OUTLINE
# Two columns of two partitions at the west and east edges, a channel between the partitions
# of a column, and the spine between the columns. The die follows the partitions at 2:1.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $scale}]
set row_height [expr {double([$site getHeight]) / $scale}]
set partition [[ord::get_db] findMaster write_buffer]
set partition_width [expr {double([$partition getWidth]) / $scale}]
set partition_height [expr {double([$partition getHeight]) / $scale}]
set south_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set north_y [expr {$south_y + $partition_height + $partition_channel}]
set die_height [expr {ceil(($north_y + $partition_height + $edge_margin) / $row_height) * $row_height}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set spine [expr {$die_width - 2 * $partition_width}]
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um, spine %.2f um" \
    $partition_width $partition_height $die_width $die_height $spine]

# The rows stop short of the die's edge, so that no rail reaches it.
lassign $core_margin margin_x margin_y
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_platform_tracks

# PARTITIONS
# Partition p stands in column p % 2 (west R0, east MY, pins to the spine) and row p / 2,
# against the die's edge and so outside the rows.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} continue
    $inst getName
}]]
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
foreach name $partitions index {0 1 2 3} {
    set inst [$block findInst $name]
    set x [expr {$index % 2 ? $die_width - $partition_width : 0}]
    set y [expr {$index / 2 ? $north_y : $south_y}]
    $inst setOrient [expr {$index % 2 ? "MY" : "R0"}]
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setPlacementStatus FIRM
}

# RETURN BUFFER SRAMS
# Two facing pairs in the southern half of the spine, the lower SRAM of each pair mirrored
# so that both pin rows open into one channel.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }
set sram [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram getWidth]) / $scale}]
set sram_height [expr {double([$sram getHeight]) / $scale}]
set sram_x [expr {round(($die_width - $sram_width) / 2 / $site_width) * $site_width}]
set y [expr {ceil($sram_base / $row_height) * $row_height}]
foreach {lower upper} $srams {
    place_macro -macro_name $lower -location [list $sram_x $y] -orientation MX -exact
    set y [expr {ceil(($y + $sram_height + $sram_channel) / $row_height) * $row_height}]
    place_macro -macro_name $upper -location [list $sram_x $y] -orientation R0 -exact
    set y [expr {ceil(($y + $sram_height + $sram_pair_gap) / $row_height) * $row_height}]
}

# Keep-outs leave room for pin access beside every macro.
foreach name [concat $partitions $srams] {
    set inst [$block findInst $name]
    set halo [expr {[$inst getMaster] eq $partition ? $partition_halo : $sram_halo}]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([$box xMin] / $scale - $halo, 0)}] [expr {max([$box yMin] / $scale - $halo, 0)}] \
        [expr {min([$box xMax] / $scale + $halo, $die_width)}] [expr {min([$box yMax] / $scale + $halo, $die_height)}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros $build/reports/2_floorplan_macros.rpt $macro_orientations

# PINS
# DFI on the north edge of the spine with the clock at the middle, host, scheduler, reset
# and scan on the south edge, and the crossing bus through the west and east channels.
set spine_span [list [expr {$partition_width + $pin_corner}] [expr {$die_width - $partition_width - $pin_corner}]]
set channel_span [list [expr {$north_y - 2}] [expr {$south_y + $partition_height + 2}]]
place_edge_pins north $spine_span $vertical_pin_layers $north_pins clk
place_edge_pins south $spine_span $vertical_pin_layers $south_pins
place_edge_pins west $channel_span $horizontal_pin_layers $west_pins {} 0
place_edge_pins east $channel_span $horizontal_pin_layers $east_pins {} 0
check_all_pins_placed

save_stage 2_floorplan
