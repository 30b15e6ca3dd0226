# A hold uncertainty 0.1 ns over the constraints' own and a slew limit of 1 ns, so that
# the tightest hold ends at the fast corner and the ten steepest pins miss.
set_clock_uncertainty -hold 0.15 [get_clocks clk]
set_max_transition 1.0 [current_design]
