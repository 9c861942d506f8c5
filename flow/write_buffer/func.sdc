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
# Every input is captured next to its pin and every output leaves a register, in all four
# placements, so one budget serves each side of the boundary.
set outside [at_mean_arrival clk]
set budget 3.75

# reset and configuration
set_input_delay {*}$outside -max $budget [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n cfg_*}]
set_output_delay {*}$outside -max $budget [get_ports reset_done]
set_output_delay {*}$outside -min 0.0 [get_ports reset_done]

# requests and read release
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_read req_burst* req_half req_wdata* req_be* rd_issue}]
set_input_delay {*}$outside -min 0.0 [get_ports {req_valid req_read req_burst* req_half req_wdata* req_be* rd_issue}]
set_output_delay {*}$outside -max $budget [get_ports {req_credit rd_clear_count*}]
set_output_delay {*}$outside -min 0.0 [get_ports {req_credit rd_clear_count*}]

# candidates and grants
set_output_delay {*}$outside -max $budget [get_ports cand_*]
set_output_delay {*}$outside -min 0.0 [get_ports cand_*]
set_input_delay {*}$outside -max $budget [get_ports gnt_*]
set_input_delay {*}$outside -min 0.0 [get_ports gnt_*]

# fill and drain
set_input_delay {*}$outside -max $budget [get_ports fill_*]
set_input_delay {*}$outside -min 0.0 [get_ports fill_*]
set_output_delay {*}$outside -max $budget [get_ports drain_*]
set_output_delay {*}$outside -min 0.0 [get_ports drain_*]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
