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
source flow/new_cells.tcl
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
  set source [$net getFirstOutput]
  # A net that a port drives has no driving instance: the buffer then
  # stands at the pin's own cell.
  set driver [expr {$source eq "NULL" ? [$iterm getInst] : [$source getInst]}]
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


# CLOCK LEAF SLEW
# The clock stage sizes its gate copies by their count of flops and its leaf
# delay buffers by the delay that a leaf lacks, both on placement estimates.
# On route-8's routes the flops of 180 clock pins saw more than 60 ps at TT
# (up to 102.4 ps): a BUFx2 leaf delay buffer driving 9 flops over 42 um, and
# ICGx5 copies driving up to 23 flops of the result slices over 19 x 19 um,
# all in the west column. Each driver of such flops takes the next stronger
# size until its flops' slew on the first pass's routes is at most
# LEAF_SLEW_TARGET at SS (55 ps: sign-off's slew at SS read 1.2 times that
# at TT on those pins). This comes ahead of the tile balance, since a
# stronger driver moves its flops' arrival.
set leaf_slew_target [expr {[info exists ::env(LEAF_SLEW_TARGET)] ? $::env(LEAF_SLEW_TARGET) : 55.0}]
set leaf_ladders {
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}
# The next stronger size of a master: the same size in SLVT counts as one
# step where the master is of another threshold voltage.
proc stronger_master {name} {
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> base vt
  foreach ladder $::leaf_ladders {
    set index [lsearch -exact $ladder $name]
    if {$index >= 0} {
      return [lindex $ladder [expr {$index + 1}]]
    }
    set same [lsearch -exact $ladder ${base}_ASAP7_75t_SL]
    if {$same >= 0} {
      return [lindex $ladder $same]
    }
  }
  return ""
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# Leaf nets: the nets that reach scan flops' clock pins, with the worst slew
# among those pins.
proc leaf_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match SDF* [[[$pin instance] cell] name]]} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    set slew [pin_slew $pin]
    if {![dict exists $slews $net] || [dict get $slews $net] < $slew} {
      dict set slews $net $slew
    }
  }
  return $slews
}
proc repair_leaf_slew {target} {
  set resized 0
  set left {}
  for {set round 0} {$round < 8} {incr round} {
    set left {}
    set changed 0
    dict for {net slew} [leaf_slews] {
      if {$slew <= $target} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        lappend left "[$net getName] [format %.1f $slew]"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr resized
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  set slews [dict values [leaf_slews]]
  set over [llength [lmap slew $slews {expr {$slew > $target ? 1 : [continue]}}]]
  puts [format "clock leaf slew: %d resizes, worst %.1f ps at SS, %d leaf nets over %.1f ps%s" \
    $resized [tcl::mathfunc::max {*}$slews] $over $target [expr {[llength $left] ? ", at the largest size: [join $left {, }]" : ""}]]
}

# The first pass, with five extra iterations, gives the parasitics for the
# setup repair. It assigns layers by resistance as the final pass does.
# Without that, route-14's first pass read the registers' clock at 580 to
# 708 ps and its final routes at 513 to 621 ps (SS), so the tile balance
# below was made on arrivals about 70 ps too late, and the tiles' flops came
# about 50 ps after the registers (grt-7: 506 to 599 ps on the first pass).
if {$pass eq "first"} {
  global_route -congestion_iterations 5 -allow_congestion -resistance_aware \
    -congestion_report_file $level_dir/5_1_grt.first.rpt -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
  set leaf_before [leaf_slews]
  puts [format "clock leaf slew before: worst %.1f ps at SS over %d leaf nets" [tcl::mathfunc::max {*}[dict values $leaf_before]] [dict size $leaf_before]]
  repair_leaf_slew $leaf_slew_target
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
  # PORT REGISTERS
  # Port budgets and the sign-off's port skew count from the mean arrival at
  # the port registers, which may stand at most 47 ps from it. In route-13 the
  # result assembly's output registers, behind copies of their slices' clock
  # gates, came up to 98 ps after that mean at SS. On these routes each clock
  # driver (a gate copy or a leaf buffer) whose port registers come more than
  # 25 ps after the mean is moved, with the late drivers on the same clock
  # net, to a new buffer at their centre fed from the net one level up: on
  # route-13's netlist the latest were output gate copies at the north-west
  # corner on stubs of up to 80 um from a level-6 buffer. A driver whose port
  # registers come more than 25 ps before the mean gets delay buffers ahead
  # of its clock pin. Arrivals are read over fresh global
  # routes before each round, since a moved pin's net keeps its old
  # parasitics within an incremental routing session; a new buffer whose
  # registers come more than 25 ps before the mean, or no earlier, is taken
  # out again.
  set port_pins {}
  set port_cells [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [$pin instance]
    if {[string match SDF* [[$cell cell] name]] && [dict exists $port_cells [get_full_name $cell]]} {
      lappend port_pins $pin
    }
  }
  proc port_groups {pins} {
    set groups [dict create]
    foreach pin $pins {
      set driver [[sta::sta_to_db_net [$pin net]] getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend groups [[$driver getInst] getName] $pin
      }
    }
    return $groups
  }
  proc pins_arrival {pins how} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {$how eq "mean"} {
      return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return [tcl::mathfunc::$how {*}$arrivals]
  }
  proc clock_input {inst} {
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    return "NULL"
  }
  # The net one level up: the input net of the buffer that drives this pin's
  # net, if that buffer belongs to the register tree below the root.
  proc parent_net {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [regexp {^(clock_port_buf|clkbuf_0_|tile_clock|register_clock)} [$inst getName]]} {
      return "NULL"
    }
    return [[$inst findITerm A] getNet]
  }
  set port_before [lsort -real [lmap pin $port_pins {get_property $pin arrival_max_rise}]]
  set lifted 0
  set port_buffers 0
  set port_delays 0
  for {set round 0} {$round < 2} {incr round} {
    set port_mean [pins_arrival $port_pins mean]
    # Late drivers that share a clock net get one buffer at their centre,
    # fed from the net one level up, in place of their stubs on that net.
    set late [dict create]
    dict for {name pins} [port_groups $port_pins] {
      if {[pins_arrival $pins max] > $port_mean + 25} {
        set iterm [clock_input [$block findInst $name]]
        if {[parent_net $iterm] ne "NULL"} {
          dict lappend late [[$iterm getNet] getName] [list $iterm $pins]
        }
      }
    }
    set moves {}
    global_route -start_incremental
    dict for {net_name members} $late {
      set net [$block findNet $net_name]
      set parent [parent_net [lindex $members 0 0]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [[lindex $member 0] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "port_clock_buf_[incr port_buffers]"]
      set local [odb::dbNet_create $block "port_clock_net_$port_buffers"]
      $local setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $local
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set pins {}
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $local
        lappend pins {*}[lindex $member 1]
      }
      lappend moves $buffer $net $pins [lmap member $members {lindex $member 0}] [pins_arrival $pins max]
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    # A buffer whose registers came no earlier, or more than 25 ps before
    # the mean, is taken out again.
    global_route -start_incremental
    foreach {buffer net pins iterms latest} $moves {
      if {[pins_arrival $pins min] < $port_mean - 25 || [pins_arrival $pins max] > $latest - 5} {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        set local [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $local
      } else {
        incr lifted [llength $iterms]
      }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  set port_mean [pins_arrival $port_pins mean]
  global_route -start_incremental
  dict for {name pins} [port_groups $port_pins] {
    if {[pins_arrival $pins min] < $port_mean - 25} {
      set iterm [clock_input [$block findInst $name]]
      incr port_delays [balance_chain $iterm "port_clock_delay_[incr port_delay_groups]" [list pins_arrival $pins mean] $port_mean 8]
    }
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set port_after [lsort -real [lmap pin $port_pins {get_property $pin arrival_max_rise}]]
  puts [format "port registers: %d, %.1f to %.1f ps before (mean %.1f), %.1f to %.1f ps after (mean %.1f); %d clock drivers moved to %d new buffers fed from one level up, %d delay buffers" \
    [llength $port_pins] [lindex $port_before 0] [lindex $port_before end] [expr {[tcl::mathop::+ {*}$port_before] / [llength $port_before]}] \
    [lindex $port_after 0] [lindex $port_after end] [pins_arrival $port_pins mean] $lifted $port_buffers $port_delays]
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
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
# and routed again from scratch. Hold is repaired after the final route.
estimate_parasitics -global_routing

# SLEW REPAIR ON THE GLOBAL ROUTES
# Nets that the global routes made long leave placement buffers driving more
# than the slew limit (route-10: 796 pins at SS in sign-off). The repair runs
# on these routes with scan_en free, so shift paths are repaired too, with a
# 15% margin. Only its new repeaters are legalized: every cell placed before
# it is locked, since a full legalization moved the tree and the registers
# (slew-1: setup -117.1 ps), and the repeaters over the macros could not be
# placed in a short move (slew-2: DPL-0036). Over route-10's clock stage
# (slew-3) this took the slew misses at global routing from 496 to 149, and
# in sign-off after routing from 796 to 231 pins at SS, with setup -104.1 ps
# against -101.4 ps.
set before_slew [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_slew [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before_slew [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "slew repair: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before_slew]}] cells added and legalized with the others locked"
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
# HOLD REPAIR ON THE FINAL ROUTES
# The clock stage's hold repair works on placement estimates, and route-14's
# global routes read hold -61.7 ps on 2,447 endpoints all the same. Repaired
# on placement estimates ahead of this route (1,821 buffers, +5.0 ps there),
# hold read -34.1 ps on 748 endpoints here, since the final routes move the
# tree's arrivals too (hold-4). The repair is therefore made on these
# routes, at both corners of the session, with scan_en free so that shift
# paths are repaired too. The resizer routes each new buffer's nets with the
# live router as it goes. The new buffers are legalized with every other
# cell locked and routed again where legalization moved them.
# The result regions are dropped first. The resizer legalizes its buffers
# as it goes, and in a trial two buffers at the result slices' scan inputs
# found no site inside a region, which stopped the repair (DPL-0036).
# Every cell is placed by now, and no later stage moves a placed cell.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -global_routing
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
puts [format "hold before repair on the final routes: %.1f ps, %d endpoints (scan_en free)" [sta::worst_slack -min] [sta::endpoint_violation_count min]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
set locked {}
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "hold repair: [move_new_cells $block $new_cells 20] new cells moved beside the pins of their chain"
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts [format "hold after repair on the final routes: %.1f ps, %d endpoints; setup %.1f ps, %d endpoints; %d cells added" \
  [sta::worst_slack -min] [sta::endpoint_violation_count min] [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [expr {[llength [$block getInsts]] - [dict size $before_hold]}]]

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
# Port registers: the clk registers that an input port reaches or that reach
# an output port, as sign-off's port-register spread counts them.
proc port_register_spread {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend cells [get_cells -of_objects $start]
    }
  }
  set arrivals [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && [dict exists $clock_pins [get_full_name $pin]]} {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_name $name
    }
  }
  return [format "%d port registers, mean %.1f ps, farthest %.1f ps from it at %s" [llength $values] $mean $worst $worst_name]
}
set final_leaf [dict values [leaf_slews]]
puts [format "clock leaf slew on the final routes: worst %.1f ps at SS, %d leaf nets over %.1f ps; %s" \
  [tcl::mathfunc::max {*}$final_leaf] [llength [lmap slew $final_leaf {expr {$slew > $leaf_slew_target ? 1 : [continue]}}]] $leaf_slew_target [port_register_spread]]
set final_tiles [tile_arrivals]
set final_registers [register_arrivals]
puts [format "tile clock balance on the final routes: tile pins %.1f to %.1f ps, registers %.1f to %.1f ps (SS); setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" \
  [lindex $final_tiles 0] [lindex $final_tiles end] [lindex $final_registers 0] [lindex $final_registers end] \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
