source flow/setup.tcl

# SESSIONS
# The stage runs in two sessions. The first routes the tree's database and
# writes 5_1_grt.first.odb; the second repairs setup on those routes and
# routes again. In one session the resizer reroutes every net that it changes
# with the live global router, which rechecks the whole die's edges after each
# move (seen in a stack of the process): route-6d's repair ran for about 40
# minutes, and a rerun without incremental routing had not finished its first
# iteration after 10. A session that reads the routes from the database (as
# the trial on route-6c did) repaired in 1.5 minutes.
if {[info exists ::env(GRT_PASS)] && $::env(GRT_PASS) eq "first"} {
  set pass first
  read_db $level_dir/4_cts.odb
} else {
  set pass final
  exec env GRT_PASS=first openroad -no_init -exit flow/global_route_top.tcl \
    > $level_dir/5_1_grt.first.log 2>@1
  read_db $level_dir/5_1_grt.first.odb
}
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
# TILE CLOCK BALANCE ON THE GLOBAL ROUTES
# The clock stage balances the tiles' tree against the registers with
# placement estimates, which read the tree's long wires short. In release-1
# the tile pins came at 347.3 to 348.6 ps after the tree (SS), 413.2 to
# 447.7 ps on the first pass's global routes and 405.8 to 454.2 ps routed,
# while the clock pins' median moved from 544.8 to 574.7 ps: the tiles' flops
# came 40 to 85 ps after the registers, which is the hold that 2,469 of the
# 3,937 missed endpoints at FF lacked (operand registers into the tile pins)
# and part of the setup miss from the tiles' outputs. The balance is made
# again on the first pass's routes, in the first session. Each tile pin that
# comes more than 5 ps before the latest one gets delay buffers after its
# leaf buffer, and the registers' root gets delay buffers until the middle of
# the registers meets the tiles' mean plus the mean of the tile view's
# clock-tree paths. The new nets, a few micrometres each, are routed by the
# live router (incremental routing around the edits). Made in the second
# session instead, the edits left the new nets without routes, and the setup
# repair stopped on EST-0104 (inconsistent parasitics state).
set tile_lib ""
foreach file $::env(LIB_SS) {
  if {[string match *vsa_tile_ss.lib $file]} {
    set tile_lib $file
  }
}
set stream [open $tile_lib]
set text [read $stream]
close $stream
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  error "tile clock balance: no clock-tree paths in $tile_lib"
}
set tile_latency [expr {($tile_min + $tile_max) / 2.0}]

set tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile"} {
    lappend tile_clocks [$inst findITerm clk]
  }
}
proc iterm_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc tile_arrivals {} {
  return [lsort -real [lmap iterm $::tile_clocks {iterm_arrival $iterm}]]
}
proc tile_mean {} {
  set arrivals [tile_arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [[[$pin instance] cell] name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}
proc register_middle {} {
  set arrivals [register_arrivals]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# A buffer between a pin and the net that drives it, placed at the pin's
# driver (the second session's legalization moves it to a free site).
proc balance_buffer {iterm name master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers ahead of a pin until the measured arrival meets the target within
# the window; the last one takes the size whose arrival comes nearest.
proc balance_chain {iterm prefix measure target window} {
  set masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set count 0
  while {[{*}$measure] < $target - $window && $count < 10} {
    set inst [balance_buffer $iterm "${prefix}_[incr count]" BUFx2_ASAP7_75t_R]
    if {[{*}$measure] > $target + $window} {
      set best ""
      foreach name $masters {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set error [expr {abs([{*}$measure] - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $name
          set best_error $error
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      break
    }
    set iterm [$inst findITerm A]
  }
  return $count
}


# The first pass, with five extra iterations, gives the parasitics for the
# setup repair.
if {$pass eq "first"} {
  global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $level_dir/5_1_grt.first.rpt -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
  set before_tiles [tile_arrivals]
  set before_registers [register_arrivals]
  set latest [lindex $before_tiles end]
  set tile_buffers 0
  foreach iterm $tile_clocks {
    set name [[$iterm getInst] getName]
    incr tile_buffers [balance_chain $iterm "tile_clock_trim_$name" [list iterm_arrival $iterm] $latest 5]
  }
  set tile_flops [expr {[tile_mean] + $tile_latency}]
  set register_buffers 0
  set root_buffers 0
  set port_input [[$block findInst clock_port_buf] findITerm A]
  set tile_input [[$block findInst tile_clock_buf_1] findITerm A]
  if {[register_middle] < $tile_flops - 8} {
    set register_buffers [balance_chain $port_input register_clock_route_delay register_middle $tile_flops 8]
  } elseif {[register_middle] > $tile_flops + 8} {
    set root_buffers [balance_chain $tile_input tile_clock_route_delay tile_mean [expr {[register_middle] - $tile_latency}] 8]
  }
  global_route -end_incremental -allow_congestion
  # Port budgets count from the mean arrival at the registers, so the
  # constraints are read again over the moved registers.
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
  set after_tiles [tile_arrivals]
  set after_registers [register_arrivals]
  puts [format "tile clock balance: tile pins %.1f to %.1f ps before, %.1f to %.1f ps after (%d buffers); registers %.1f to %.1f ps before, %.1f to %.1f ps after (%d buffers at their root, %d at the tiles' root); tile view latency %.1f ps" \
    [lindex $before_tiles 0] [lindex $before_tiles end] [lindex $after_tiles 0] [lindex $after_tiles end] $tile_buffers \
    [lindex $before_registers 0] [lindex $before_registers end] [lindex $after_registers 0] [lindex $after_registers end] \
    $register_buffers $root_buffers $tile_latency]
  write_db $level_dir/5_1_grt.first.odb
  exit
}

# SETUP REPAIR ON THE GLOBAL ROUTES
# With global-route parasitics, long nets that the placement estimate read
# as short lose up to 150 ps each (route-6c: -284.8 ps, against -77.2 ps after
# the tree). A trial of this repair on route-6c's database took it from
# -284.8 to -100.9 ps in 1.5 minutes (677 cells resized, 79 buffers). With
# incremental rerouting around it (global_route -start_incremental) the same
# repair had not finished its first iteration after 10 minutes, and in
# route-6d it ran for about 40, so the repair runs on the first pass's routes
# read from the database (see SESSIONS), and the changed cells are legalized
# and routed again from scratch. Hold
# stays as the clock stage left it, for the ECO stage.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20 -max_passes 50 -skip_last_gasp
detailed_placement
check_placement

# FINAL GLOBAL ROUTE
# The router's extra iterations are capped at five. Twenty took route-6d
# from 361 to 181 overflow in 40 minutes, but their detours cost setup: after
# the repair, twenty gave 209 overflow at -331.7 ps in 45 minutes (grt-2),
# five gave 402 at -147.0 ps in 4.5 minutes (route-7), and the detailed
# router cleared route-7's overflow.
# The first pass's guides are cleared, since the router would read them back
# in place of routing (a session that opened the routed route-4 database
# took 16 s for a global route, against 6 minutes in this stage).
# The pass is resistance-aware: it keeps the same two-dimensional routes and
# assigns the long nets to the upper, lower-resistance layers. On release-1's
# tree (grt-6 against route-8) setup at global routing went from -119.3 to
# -108.7 ps and hold at FF from -76.1 ps on 2,741 endpoints to -45.5 ps on
# 1,721, for M6 overflow of 279 against 175, which the detailed router
# cleared to 31 markers (34).
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
global_route -congestion_iterations 5 -allow_congestion -resistance_aware \
  -congestion_report_file $level_dir/5_1_grt.congestion.rpt -verbose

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
set final_tiles [tile_arrivals]
set final_registers [register_arrivals]
puts [format "tile clock balance on the final routes: tile pins %.1f to %.1f ps, registers %.1f to %.1f ps (SS); setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" \
  [lindex $final_tiles 0] [lindex $final_tiles end] [lindex $final_registers 0] [lindex $final_registers end] \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
