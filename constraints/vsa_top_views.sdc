# CLOCKS
# The timing views carry the top alone. The clock ports have no driving cell,
# because the cluster's tree drives them and the cluster times those nets.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
# The derates go into the check and output arcs, which the cluster's derates
# on cells and nets never reach.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
