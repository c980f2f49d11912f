# Bad case of the gate enable report: 13 ns of setup uncertainty on
# clk_tx (period 12.8 ns), so that every gate enable of that clock misses
# setup and the report must fail. Written for the project's own check.
set_clock_uncertainty -setup 13.0 [get_clocks clk_tx]
