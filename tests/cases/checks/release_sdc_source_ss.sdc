create_clock -name clk -period 941 [get_ports {clk}]
create_clock -name pclk -period 5000 [get_ports {pclk}]
set_propagated_clock [get_clocks {clk pclk}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 500 [get_ports {rret_valid rret_data[*]}]
