source flow/setup.tcl
read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set top_layer $::env(TOP_LAYER)

# LAYER RANGE OF THE GLOBAL ROUTER
# The global router blocks its top layer over any macro that is obstructed on
# the layer below, since no via could reach it there. With M7 as the top
# layer it blocked M7 over all eight tiles, whose abstracts obstruct M1 to M6:
# route-5c's 10,801 overflow on M7 lay over the tile rows in gcells of
# capacity 0, where the return and result bits cross. The router is given M8
# with no capacity, so that M7 is no longer its top layer and stays open over
# the tiles (a trial on route-5c's tree: M7 overflow 10,801 to 28, total
# 21,751 to 8,219). No guide may lie on M8, and the stored range is set back
# to M7 for the detailed router.
set router_top_layer [[[ord::get_db_tech] findRoutingLayer [expr {[[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$router_top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $router_top_layer 1.0

# ROUTING RESOURCES
# The band overflows with the tile's adjustments, so the top reserves less of
# M2. In route-1 the router's extra iterations ran for over an hour without
# clearing the overflow, so the top takes five and goes on with what remains.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.5
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
# M6 is the only layer that crosses an SRAM from east to west, and the band's
# overflow in route-6b was such through-traffic (M6 1,156 of 1,707), which
# needs no reserve for pin access, so M6 keeps its whole capacity like M7.

# The router put the wires that cross a tile row on M3 and M5, which the
# tiles block, and left M7 over the tiles nearly empty (a trial on the
# route-5 floorplan: 20,773 overflow on M3, 571 M3 and 129 M7 guides across
# the south row). The tiles' outlines are taken out of M2 to M6 here, which
# moves those wires to M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsa_tile"} {
    continue
  }
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}
# The router's extra iterations were capped at five for route-1's overflow.
# From route-6c on the overflow left after them is a few hundred, and twenty
# give the router room to clear it.
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $level_dir/5_1_grt.congestion.rpt -verbose

# SETUP REPAIR ON THE GLOBAL ROUTES
# With global-route parasitics, long nets that the placement estimate read
# as short lose up to 150 ps each (route-6c: -284.8 ps, against -77.2 ps after
# the tree). Repair had not finished a pass at 24,247 overflow (route-5b); at
# 361 it took 1.5 minutes for 677 resized cells and 79 buffers (-284.8 to
# -100.9 ps in a trial on route-6c). Changed nets are routed again
# incrementally. Hold stays as the clock stage left it, for the ECO stage.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/5_1_grt.incremental.rpt
check_placement

proc guides_above {top_layer} {
  set level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $level} {
        incr count
      }
    }
  }
  return $count
}
set high_guides [guides_above $top_layer]
if {$high_guides > 0} {
  error "global route: $high_guides guides above $top_layer"
}
puts "global route: no guide above $top_layer"
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# CHECKPOINT
global_connect
write_db $level_dir/5_1_grt.odb
write_guides $level_dir/5_1_grt.guide
estimate_parasitics -global_routing
set reports $level_dir/5_1_grt
source flow/report.tcl
