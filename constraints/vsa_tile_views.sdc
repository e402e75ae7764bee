# CLOCK
# The timing views carry the tile alone. The clock port has no driving cell,
# because the top's tree drives it and the top times that net itself.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
# The derates of the tile's own constraints go into the check and output arcs,
# which the top's derates on cells and nets never reach.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
