# CLOCK
# The timing views carry the tile alone. The clock port has no driving cell,
# because the top's tree drives it and the top times that net itself. Its
# transition is about what the top's tree leaves at the tile pins (17 to 25 ps
# at SS in route-4), since the tile's first clock buffer depends on it.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports clk]

# ON-CHIP VARIATION
# write_timing_model sets these aside. flow/views.tcl measures the input checks
# again with them on, because the top's derates never reach a check arc. The
# clock-to-output arcs stay underated, since the top derates them as cell
# delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
