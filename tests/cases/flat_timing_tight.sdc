source flow/markab/func.sdc

# A setup uncertainty of a fifth of the period, which leaves the worst paths short.
set_clock_uncertainty -setup 1.5 [get_clocks clk]
