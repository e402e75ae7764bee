source flow/setup.tcl
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ROUTING RESOURCES
# M2 and M3 carry the cells' pin access, so the router is told they are
# fuller than they look.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $level_dir/5_1_grt.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Extracted wires came out slower than the global-route estimate: a
# placement buffer (BUFx10) with 76 to 80 accumulator loads reached 341 ps
# of slew against 320 in route-1, and 332 ps in route-2 with a 15 ps slew
# margin. Slew is repaired with the margin and fanout is capped at 40.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set_max_fanout 40 [current_design]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Setup from scan_en counts only in shift mode, at its slow clock, so it is
# left out here while hold is repaired with the enable free.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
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
