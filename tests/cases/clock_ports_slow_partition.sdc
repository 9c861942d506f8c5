source flow/markab/func.sdc

# The clock buffers of one partition three times as slow, so that its registers lag the top's.
set_timing_derate -clock -cell_delay -early 3.0 [get_cells u_write_buffer_2/*]
set_timing_derate -clock -cell_delay -late 3.0 [get_cells u_write_buffer_2/*]
