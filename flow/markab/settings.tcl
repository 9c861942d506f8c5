# FLOORPLAN
set aspect 2.0
set core_margin {4.8 3.78}
set partition_channel 50.0
set edge_margin 20.0
set partition_halo 4.0
set sram_channel 70.0
set sram_halo 6.0
set sram_base 250.0
set sram_pair_gap 30.0
set macro_orientations {R0 MX MY}

# PINS
set pin_corner 20.0
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set vertical_pin_layers {Metal2 Metal4}
set horizontal_pin_layers {Metal3 Metal5}
set north_pins {{dfi_wrdata_*} {dfi_rddata_*}}
set south_pins {{host_req_*} {host_rsp_*} {sch_*} {rst_n scan_*}}
set west_pins {{link_in_*}}
set east_pins {{link_out_*}}

# ROUTING
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# GRID
set supply_nets {VDD VSS}
set grid_pin_layer TopMetal2
set rail_width 0.44
set topmetal1_strap {-width 4.0 -spacing 4.0 -pitch 80.0 -offset 20.0}
set topmetal2_strap {-width 5.0 -spacing 5.0 -pitch 80.0 -offset 20.0}
# The offset keeps every SRAM strap clear of the ends of the SRAM's supply pins in both
# orientations, since a pin that a strap covers only in part gets no via.
set sram_metal5_strap {-width 2.0 -spacing 2.0 -pitch 20.0 -offset 8.0}

# SCAN
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# PLACEMENT
set tie_fanout 8
set placement_density 0.60
