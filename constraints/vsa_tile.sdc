if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set mode $SIGNOFF_MODE
if {$mode ni {func shift}} {
  error "vsa_tile.sdc: unknown mode $mode"
}

# CLOCKS
set period [dict get {func 941 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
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

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {chain_in_valid chain_in_sum[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_sum[*]}]
set edge_inputs [get_ports {rst_n scan_en scan_in[*] opnd_* pv_* norm_* out_ready}]
set gate_inputs [get_ports {opnd_held_load opnd_held_swap opnd_stream_valid pv_valid out_ready}]
set edge_outputs [get_ports {out_valid out_data[*] scan_out[*]}]

if {$mode eq "func"} {
  # A chain hop is one cycle of 941 ps less 30 ps uncertainty, from the chain_out
  # register of one tile through the channel into the next tile's adder:
  #   191 ps  chain_out clock to Q, QN inverter, port buffer and pin
  #           (chain_out output delay 720)
  #   120 ps  channel crossing of up to 10 um and the clock offset between
  #           tiles, which the plan keeps within 20 ps
  #   600 ps  chain_in pin through the adder to the chain_out register
  # so chain_in arrives 191 + 120 = 311 ps after the clock. Each tile's budget
  # also carries the 5% derate on its own tree, about 30 ps, which the flat
  # hop counts once.
  set_input_delay {*}$outside -max 311 $chain_inputs
  set_output_delay {*}$outside -max 720 $chain_outputs

  # The other functional ports are registered at the tile edge. The band
  # registers get 650 ps to reach the tile pins, and the out beat registers
  # leave 650 ps for the band, which keeps 261 ps for the wire between pin and
  # register inside the tile.
  set_input_delay {*}$outside -max 650 $edge_inputs
  set_output_delay {*}$outside -max 650 $edge_outputs

  # Five inputs reach a clock gate's enable without a register: the held and
  # shadow load strobes, opnd_stream_valid, pv_valid and out_ready. A gate's
  # clock arrives up to 130 ps before the mean and its enable needs 70 ps of
  # setup, so the band drives these from registers with 550 ps, which replaces
  # their 650 ps above.
  set_input_delay {*}$outside -max 550 $gate_inputs
} else {
  set_input_delay {*}$outside -max 4000 [concat $chain_inputs $edge_inputs]
  set_output_delay {*}$outside -max 4000 [concat $chain_outputs $edge_outputs]
}
set_input_delay {*}$outside -min 0 [concat $chain_inputs $edge_inputs]
set_output_delay {*}$outside -min 0 [concat $chain_outputs $edge_outputs]
