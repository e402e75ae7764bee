if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set mode $SIGNOFF_MODE
if {$mode ni {func shift}} {
  error "vsa_top.sdc: unknown mode $mode"
}

# CLOCKS
create_clock -name clk -period [dict get {func 941 shift 10000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period [dict get {func 5000 shift 10000} $mode] [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en is held at 0 in functional mode, so the scan multiplexers and the
# clock gates' test enables are not timed there. In shift mode it is free, and
# both the shift paths and the enable's own paths are timed at the shift clock.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# Configuration and status cross between clk and pclk as held data behind a
# synchronized handshake. Each crossing is bounded at one clk period, so the
# data settles before the synchronized qualifier can take it, and has no hold
# check because the capture is never in the launch cycle. The bound starts at
# the launching registers, not at the clock, because scan_en is a port timed
# against clk that also reaches the pclk flops' scan enables in shift mode,
# where it is a shift-period path and no crossing.
set_max_delay -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk] 941
set_max_delay -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk] 941
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous and enter reset synchronizers in both domains.
# Their wires are bounded at one clk period and have no hold check.
set resets [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $resets 941
set_false_path -hold -from $resets

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set core_inputs [get_ports {rret_valid rret_data[*] greq_ready res_ready}]
set core_outputs [get_ports {rret_ready greq_valid greq_addr[*] res_valid res_data[*] res_last}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input [get_ports {scan_in[15]}]
set apb_scan_output [get_ports {scan_out[15]}]

if {$mode eq "func"} {
  # Read return
  set_input_delay {*}$core_outside -max 500 [get_ports {rret_valid rret_data[*]}]
  set_output_delay {*}$core_outside -max 500 [get_ports rret_ready]

  # Gather request
  set_input_delay {*}$core_outside -max 420 [get_ports greq_ready]
  set_output_delay {*}$core_outside -max 420 [get_ports {greq_valid greq_addr[*]}]

  # Result stream
  set_input_delay {*}$core_outside -max 380 [get_ports res_ready]
  set_output_delay {*}$core_outside -max 380 [get_ports {res_valid res_data[*] res_last}]

  # APB
  set_input_delay {*}$apb_outside -max 2000 $apb_inputs
  set_output_delay {*}$apb_outside -max 2000 $apb_outputs

  # Scan ports carry nothing in this mode and get half a period.
  set_input_delay {*}$core_outside -max 470 $core_scan_inputs
  set_output_delay {*}$core_outside -max 470 $core_scan_outputs
  set_input_delay {*}$apb_outside -max 2500 $apb_scan_input
  set_output_delay {*}$apb_outside -max 2500 $apb_scan_output
} else {
  set_input_delay {*}$core_outside -max 4000 [concat $core_inputs $core_scan_inputs]
  set_output_delay {*}$core_outside -max 4000 [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$apb_outside -max 4000 [concat $apb_inputs $apb_scan_input]
  set_output_delay {*}$apb_outside -max 4000 [concat $apb_outputs $apb_scan_output]
}

set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_outputs]
set_input_delay {*}$apb_outside -min 0 [concat $apb_inputs $apb_scan_input]
set_output_delay {*}$apb_outside -min 0 [concat $apb_outputs $apb_scan_output]
