# bad input for the flat timing check: an uncertainty that leaves the core clock almost no period, so every
# core path misses setup and the check must fail
set_clock_uncertainty -setup 700 [get_clocks clk]
