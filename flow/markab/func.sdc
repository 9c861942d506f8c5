source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off in the functional mode, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]

# DFI write and read, north
set_output_delay {*}$outside -max 2.7 [get_ports dfi_wrdata_*]
set_output_delay {*}$outside -min 0.0 [get_ports dfi_wrdata_*]
set_input_delay {*}$outside -max 2.7 [get_ports dfi_rddata_*]
set_input_delay {*}$outside -min 0.0 [get_ports dfi_rddata_*]

# host request and response, south
set_input_delay {*}$outside -max 3.4 [get_ports {host_req_valid host_req_op* host_req_addr* host_req_wdata* host_req_be* host_req_tag*}]
set_input_delay {*}$outside -min 0.0 [get_ports {host_req_valid host_req_op* host_req_addr* host_req_wdata* host_req_be* host_req_tag*}]
set_output_delay {*}$outside -max 3.4 [get_ports host_req_ready]
set_output_delay {*}$outside -min 0.0 [get_ports host_req_ready]
set_output_delay {*}$outside -max 3.4 [get_ports {host_rsp_valid host_rsp_tag* host_rsp_data* host_rsp_status* host_rsp_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {host_rsp_valid host_rsp_tag* host_rsp_data* host_rsp_status* host_rsp_last}]
set_input_delay {*}$outside -max 3.4 [get_ports host_rsp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports host_rsp_ready]

# scheduler, south
set_output_delay {*}$outside -max 3.4 [get_ports {sch_wr_* sch_rd_valid sch_rd_rank sch_rd_bank* sch_rd_row* sch_rd_col*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sch_wr_* sch_rd_valid sch_rd_rank sch_rd_bank* sch_rd_row* sch_rd_col*}]
set_input_delay {*}$outside -max 3.4 [get_ports {sch_wgnt_* sch_rd_ready sch_rgnt_valid sch_idle}]
set_input_delay {*}$outside -min 0.0 [get_ports {sch_wgnt_* sch_rd_ready sch_rgnt_valid sch_idle}]

# crossing bus, west in and east out
set_input_delay {*}$outside -max 4.1 [get_ports {link_in_valid link_in_data* link_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {link_in_valid link_in_data* link_out_ready}]
set_output_delay {*}$outside -max 3.75 [get_ports {link_in_ready link_out_valid link_out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_in_ready link_out_valid link_out_data*}]

# reset and scan, south
set_input_delay {*}$outside -max 3.4 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 3.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
