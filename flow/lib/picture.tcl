set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_VIEWS)]} { read_lef $::env(BLOCK_VIEWS)/write_buffer.lef }
read_def $::env(DEF)
# The supply straps would cover the cells and signal wires.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
