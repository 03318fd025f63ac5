# Figurine-CSE revision B, functional mode, read after cse_func.sdc

# The locked limits hold core_clk's setup uncertainty to at least 0.253 ns,
# which is 3% of the base period. Revision B keeps that figure rather than
# 3% of its own 8.138 ns (0.245 ns).
set_clock_uncertainty -setup 0.253 [get_clocks core_clk]
