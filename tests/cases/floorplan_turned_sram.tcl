# Turns the lowest SRAM from MX to R0 in place, so that its pins face away from its pair's channel.
set lowest ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
set bottom [[$lowest getBBox] yMin]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
lassign [$lowest getLocation] x y
$lowest setLocation $x [expr {$y + $bottom - [[$lowest getBBox] yMin]}]
$lowest setPlacementStatus FIRM
