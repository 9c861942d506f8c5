# The final database with the cells' and blocks' own layouts, as one GDS.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(DATABASE)

# The SRAM's layout holds empty placeholder cells of its bit cell kit.
write_gds -tech $platform/sg13g2.lyt -cells $::env(GDS_FILES) \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    {*}$::env(GDS_OPTIONS) $::env(GDS).part
file rename -force $::env(GDS).part $::env(GDS)
