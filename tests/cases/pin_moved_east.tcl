# Moves the top level's link_in_valid from the west edge to the east edge at the same height.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(ABSTRACT)
read_def $::env(DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set box [lindex [[lindex [[$block findBTerm link_in_valid] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
place_pin -pin_name link_in_valid -layer [[$box getTechLayer] getName] \
    -location [list [expr {[[$block getDieArea] xMax] / $scale}] $y] -force_to_die_boundary
write_def $::env(MOVED_DEF)
