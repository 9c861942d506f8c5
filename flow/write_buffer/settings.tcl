# FLOORPLAN
set utilization 0.52
set aspect 1.5
# Placement's repairs added about 3% to the cell area of the netlist on recent runs.
set placement_growth 1.03
set core_margin {4.8 3.78}
# The outline was frozen at RTL freeze from layout run 3's derivation below. The floorplan
# still derives the size and reports it next to the frozen one.
set frozen_core {1627.68 1084.86}
set sram_channel 70.0
set sram_halo 6.0
set macro_orientations {R0 MX}

# PINS
set pin_edge east
set pin_layers {Metal3 Metal5}
set pin_corner 20.0
set pin_groups {
    {drain_valid drain_data* drain_ecc*}
    {fill_valid fill_half fill_entry* fill_data* fill_bad*}
    {cand_* gnt_*}
    {req_valid req_read req_burst* req_credit rd_clear_count* rd_issue}
    {req_half req_wdata* req_be*}
    {cfg_* rst_n reset_done}
    {scan_en scan_in* scan_out*}
}

# CLOCK TREE
# The cells' fanout limit of 8 holds on clock nets too, so a leaf buffer drives at most
# eight registers. A cluster diameter and a buffer distance of our own tripled the buffers
# and gave 25 levels, so the builder chooses both.
set cts_cluster_size 8
set cts_max_skew 0.15

# REPAIR
set setup_margin 0.05
# Repairs on estimated wires keep 15% of the slew and load limits in hand. After routing the
# flow extracts as sign-off does, and keeps 5%.
set limit_margin 15
set routed_setup_margin 0.05
set routed_limit_margin 5
# The SRAMs' hold checks need the larger margin at the fast corner.
set hold_margin 0.1
set repair_corners {slow fast}

# ROUTING
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
# Metal2 is the most crowded near the cell pins, so it gives up the most capacity.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
# Decap cells break rule M1.b, so the rows take plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GRID
set supply_nets {VDD VSS}
set grid_pin_layer TopMetal1
set rail_width 0.44
set topmetal1_strap {-width 4.0 -spacing 4.0 -pitch 80.0 -offset 20.0}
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
