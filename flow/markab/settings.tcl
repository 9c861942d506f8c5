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

# CLOCK TREE
# The cells' fanout limit of 8 holds on clock nets too, so a leaf buffer drives at most
# eight registers.
set cts_cluster_size 8
set cts_max_skew 0.15
# Buffers that delay each partition's clock pin, up to that many, until its registers' mean
# arrival is within the tolerance of the top's.
set clock_pin_buffer sg13g2_buf_4
set clock_pin_stages 6
set clock_pin_tolerance 0.05

# REPAIR
# Before routing, the flow times estimated wires. The routed loads of the spine's long wires
# came out up to 30% above those estimates and setup up to 0.45 ns below, so repairs on
# estimates keep a quarter of the slew and load limits and 0.5 ns of setup in hand, and cut
# long wires into pieces that a small buffer can drive whatever the estimate.
set setup_margin 0.5
set limit_margin 25
set max_wire_length 500
# After routing, the flow extracts as sign-off does and read the worst setup within 0.05 ns
# of it (layout run 8), so the repairs there keep twice that.
set routed_setup_margin 0.1
set routed_limit_margin 5
# The smallest buffer, strung on the spine's long wires, gave stages of over 1 ns, so the top
# level leaves it out.
set weak_buffers sg13g2_buf_1
# The SRAMs' hold checks need the larger margin at the fast corner.
set hold_margin 0.1
set repair_corners {slow fast}

# ROUTING
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
# Metal2 is the most crowded near the cell pins, so it gives up the most capacity.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
# Decap cells break rule M1.b, so the rows take plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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
# The registers of the partitions' request, grant and fill inputs sit just outside the
# partition's halo, next to their pins.
set registered_inputs {^(req_(valid|read|burst|half|wdata|be)|gnt_|fill_)}
set input_register_gap 6.0
set placement_density 0.50
