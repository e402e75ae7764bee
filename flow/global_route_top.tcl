source flow/setup.tcl
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ROUTING RESOURCES
# The band is placed at 78% and overflows with the tile's adjustments, so the
# top reserves less of M2 and M3. Routing goes on past the overflow that
# remains, and the detailed router and its markers settle it.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.1
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $level_dir/5_1_grt.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Hold is not repaired at the top yet. With the tree as built, the SRAM clock
# pins arrive about 100 ps after their data registers and the branches spread
# over 150 ps, so repair took 18,000 buffers and cost 300 ps of setup. The
# misses stay open until the tree is rebuilt.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_1_grt.congestion.rpt

# ANTENNAS
repair_antennas -iterations 3
check_placement

# CHECKPOINT
global_connect
write_db $level_dir/5_1_grt.odb
write_guides $level_dir/5_1_grt.guide
estimate_parasitics -global_routing
set reports $level_dir/5_1_grt
source flow/report.tcl
