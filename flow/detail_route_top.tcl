source flow/setup.tcl
read_db $level_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTING
# Route-3 and route-4 started from global routes with over 100,000 overflow
# and stopped after two iterations with 144,270 markers. From route-5 on the
# router runs to convergence, bounded at 20 iterations so that a run that
# does not converge still ends with a database and its markers.
detailed_route -output_drc $level_dir/5_2_route.drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $level_dir/5_2_route.antenna.rpt

# FILLER CELLS
# The placer wants a filler of each threshold voltage, to match the implant
# layers of the cells on either side.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# CHECKPOINT
write_db $level_dir/5_2_route.odb
