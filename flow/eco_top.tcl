source flow/setup.tcl
read_db $level_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# ROUTER STATE
# The resizer reroutes every net that it changes, so the session needs global
# routes that reach every pin. The detailed router left an access point on
# each pin, and routes rebuilt from the stored guides with those points in
# place miss pins (EST-0026, then RSZ-0074 at the first repair). The points
# are cleared here, and the detailed router finds them again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
remove_fillers
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.1
# The global router gets a layer above the top one with no capacity, so that
# M7 stays open over the tiles (see flow/global_route_top.tcl); the detailed
# router keeps to M7.
set router_top_layer [[[ord::get_db_tech] findRoutingLayer [expr {[[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$router_top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $router_top_layer 1.0
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and this one reads only its SPEF.
proc extract {database spef} {
  set ::env(DATABASE) $database
  set ::env(SPEF) $spef
  exec openroad -no_init -exit flow/extract.tcl > $spef.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract $level_dir/5_2_route.odb $level_dir/5_2_route.spef

proc report_misses {stage} {
  report_check_types -max_slew -max_capacitance -violators > $::level_dir/6_1_eco.$stage.electrical.rpt
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d pins, capacitance %d pins" \
    $stage [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] $slew $cap]
}
report_misses before

# NETLIST SNAPSHOT
# Each net is keyed by its pins, with the master, location and orientation
# of every pin's cell, so that a net whose pins were changed, resized or moved
# differs from its snapshot.
proc snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set nets_before [snapshot $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Unchanged nets keep their extracted parasitics, and the resizer routes the
# nets that it changes itself. Routes taken from guides are not in the
# router's own net structures, so removing a buffer, which merges two nets,
# stops with GRT-0013: setup repair keeps every buffer. Hold repair stops at
# its buffer budget with RSZ-0060, and the buffers that it placed until then
# stay.
repair_design
repair_timing -setup -skip_buffer_removal -repair_tns 30 -max_passes 10
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1} message]} {
  puts "eco: hold repair stopped: $message"
}
report_misses repaired

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The detailed placer keeps every cell that belongs to no group out of the
# result regions of the west column (see flow/floorplan_vsa_top.tcl), so a
# buffer that the repair put inside one had no place within reach: in
# route-7's first ECO pass 18 of 1,512 cells failed (DPL-0036). A new cell
# inside a region joins that region's group.
set joined 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[dict exists $masters_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "eco: $joined new cells joined a result region's group"
global_route -start_incremental
# A cell that still finds no place within the placer's default reach (500
# sites, 100 rows) is placed with five times that reach, and the stage says
# so.
if {[catch {detailed_placement} message]} {
  puts "eco: legalization within the default reach failed ($message); placing with 2500 sites and 500 rows"
  detailed_placement -max_displacement {2500 500}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTING
set rerouted 0
dict for {name pins} [snapshot $block] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to reroute"
# Without -allow_congestion the closing call stops on any overflow that the
# session's first global route left (GRT-0232, as in the global-route stage of
# route-6d); the detailed router below resolves it.
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $level_dir/6_1_eco.congestion.rpt
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The router runs to convergence as in the routing stage (at most 20
# iterations), so that the markers of the rerouted nets and any that the
# routing stage left are repaired; iteration 0 alone leaves them.
detailed_route -output_drc $level_dir/6_1_eco.drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $level_dir/6_1_eco.antenna.rpt

# FILLER CELLS
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# CHECKPOINT
write_db $level_dir/6_1_eco.odb
extract $level_dir/6_1_eco.odb $level_dir/6_1_eco.spef
report_misses after
