source flow/setup.tcl
read_db $level_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
source flow/new_cells.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set block [ord::get_db_block]

# REPAIR MOVES
# The stage repairs in two rounds. The first keeps every routed wire: it
# only swaps a cell for its variant of another threshold voltage, whose pins
# and obstructions in the kit's LEF are the same shapes (the variants differ
# only in their implant layers). The resizer's own threshold-voltage move
# (repair_timing -sequence vt_swap) crashed on this database at its first
# swap, in the global router's database callback
# (grt::GlobalRouter::addDirtyNet under odb::dbInst::swapMaster), so the
# swaps are made with replace_cell and timed by the analyzer. No parasitics
# are estimated in this session: with placement estimates set, a swapped
# cell's nets lost their extracted parasitics to estimates, and the first
# trial's pass went from -156.4 to -1,327.5 ps. The second round buffers and
# sizes, and routes the changed nets again (see BUFFERING ROUND).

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

# Worst slack from the worst path of each path group. After replace_cell the
# analyzer's running worst slack (sta::worst_slack) went stale in this build:
# on route-7 it read -1,327.5 ps where every group's worst path read -131.6 ps,
# and -1,371.9 ps after every swap was taken back.
proc worst {kind} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_misses {stage} {
  report_check_types -max_slew -max_capacitance -violators > $::level_dir/6_1_eco.$stage.electrical.rpt
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d pins, capacitance %d pins" \
    $stage [worst max] [sta::endpoint_violation_count max] \
    [worst min] [sta::endpoint_violation_count min] $slew $cap]
}
report_misses before

# Each instance's master before the repair, and its place, to show that the
# repair moved nothing and changed only threshold voltages.
proc masters {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}
set before [masters $block]

# REPAIR
# Each pass takes the worst path of every failing setup endpoint and moves
# each cell on it one step faster (R to L, L to SL), provided its pins keep
# ECO_HOLD_GUARD of hold slack, the faster variant is not a don't-use cell,
# and the share of SLVT cells stays under ECO_SLVT_SHARE (the requirements
# allow 35%). Passes end when no cell can move, or when neither the worst slack nor the
# count of failing endpoints improves.
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 20.0}]
set slvt_share [expr {[info exists ::env(ECO_SLVT_SHARE)] ? $::env(ECO_SLVT_SHARE) : 0.30}]
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match "FILLER*" $master]
      && ![string match "TAPCELL*" $master] && ![string match "DECAP*" $master]} {
    incr std_cells
    if {$vt eq "SL"} {
      incr slvt_cells
    }
  }
}
proc faster_cell {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL} $vt]
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return [lindex $cells 0]
}
proc hold_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set wns [worst max]
  set failing [sta::endpoint_violation_count max]
  if {$wns >= 0} {
    break
  }
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set candidates [get_full_name $inst] 1
    }
  }
  set moved 0
  set undo {}
  set pass_slvt 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [faster_cell [[$inst getMaster] getName]]
    if {$cell eq ""} {
      continue
    }
    set to_slvt [string match "*_SL" [get_name $cell]]
    if {$to_slvt && $slvt_cells + 1 > $slvt_share * $std_cells} {
      continue
    }
    if {[hold_slack $name] < $hold_guard} {
      continue
    }
    lappend undo $name [get_name [get_lib_cells -of_objects [get_cells $name]]]
    replace_cell $name $cell
    incr moved
    if {$to_slvt} {
      incr slvt_cells
      incr pass_slvt
    }
  }
  set wns_after [worst max]
  # A pass that makes the worst slack worse is taken back whole.
  if {$wns_after < $wns - 0.1} {
    foreach {name master} $undo {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
    }
    incr slvt_cells -$pass_slvt
    puts [format "eco: pass %d made setup worse (%.2f to %.2f ps) and was taken back" $pass $wns $wns_after]
    break
  }
  incr swaps $moved
  puts [format "eco: pass %d, %d cells on %d failing paths' cells moved, setup %.1f to %.1f ps" \
    $pass $moved [dict size $candidates] $wns $wns_after]
  if {$moved == 0 || ($wns_after <= $wns && [sta::endpoint_violation_count max] >= $failing)} {
    break
  }
}
# HOLD
# Hold is repaired the same way, in the other direction: each pass takes the
# worst path of every failing hold endpoint and moves each cell on its data
# path one step slower (SL to L, L to R), provided its pins keep
# ECO_SETUP_GUARD of setup slack and the slower variant is not a don't-use
# cell. The clock paths are not touched, and flops are don't-use cells, so
# only the gates and buffers between them move. A pass that makes the worst
# setup slack worse, or that fails more setup endpoints, is taken back whole;
# passes end when no cell can move or hold stops improving. On release-1's
# routed database the first pass moved 485 cells, hold went from -75.1 to
# -73.5 ps and its failing endpoints from 3,938 to 3,828 (most of the rest
# sit at the tile pins, where the clock and not the path is short), and the
# second found nothing more to move.
set setup_guard [expr {[info exists ::env(ECO_SETUP_GUARD)] ? $::env(ECO_SETUP_GUARD) : 30.0}]
proc slower_cell {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R} $vt]
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return [lindex $cells 0]
}
proc setup_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# A slower cell also drives a slower edge: on release-1 the pass without
# this guard added 7 pins to the slew misses (849 to 856), and 4 with it
# (853), so a cell whose output slew is above ECO_SLEW_GUARD is left as it is.
set slew_guard [expr {[info exists ::env(ECO_SLEW_GUARD)] ? $::env(ECO_SLEW_GUARD) : 250.0}]
proc output_slew {inst_name} {
  set worst 0.0
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set hold_swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set hold_wns [worst min]
  set hold_failing [sta::endpoint_violation_count min]
  set setup_wns [worst max]
  set setup_failing [sta::endpoint_violation_count max]
  if {$hold_wns >= 0} {
    break
  }
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set candidates [get_full_name $inst] 1
    }
  }
  set moved 0
  set undo {}
  set pass_slvt 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set from [[$inst getMaster] getName]
    set cell [slower_cell $from]
    if {$cell eq "" || [setup_slack $name] < $setup_guard || [output_slew $name] > $slew_guard} {
      continue
    }
    lappend undo $name [get_name [get_lib_cells -of_objects [get_cells $name]]]
    replace_cell $name $cell
    incr moved
    if {[string match "*_SL" $from]} {
      incr pass_slvt
    }
  }
  set hold_after [worst min]
  set setup_after [worst max]
  if {$setup_after < $setup_wns - 0.1 || [sta::endpoint_violation_count max] > $setup_failing} {
    foreach {name master} $undo {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
    }
    puts [format "eco: hold pass %d made setup worse (%.2f to %.2f ps, %d to %d endpoints) and was taken back" \
      $pass $setup_wns $setup_after $setup_failing [sta::endpoint_violation_count max]]
    break
  }
  incr hold_swaps $moved
  incr slvt_cells -$pass_slvt
  puts [format "eco: hold pass %d, %d cells on %d failing paths' cells moved, hold %.1f to %.1f ps (%d to %d endpoints)" \
    $pass $moved [dict size $candidates] $hold_wns $hold_after $hold_failing [sta::endpoint_violation_count min]]
  if {$moved == 0 || ($hold_after <= $hold_wns && [sta::endpoint_violation_count min] >= $hold_failing)} {
    break
  }
}
puts "eco: $hold_swaps cells moved one threshold voltage slower for hold"
puts [format "eco: SLVT share after the repair %.1f%% of %d cells" [expr {100.0 * $slvt_cells / $std_cells}] $std_cells]

# CHECK OF THE MOVES
# Every change must be the same cell name with another suffix (_R, _L,
# _SL), in the same place and orientation, and no instance may appear or
# disappear; anything else stops the stage.
set after [masters $block]
if {[dict size $after] != [dict size $before]} {
  error "eco: the repair changed the instance count ([dict size $before] to [dict size $after])"
}
set swapped 0
dict for {name record} $after {
  if {![dict exists $before $name]} {
    error "eco: the repair added instance $name"
  }
  lassign [dict get $before $name] master0 location0 orient0
  lassign $record master1 location1 orient1
  if {$location0 ne $location1 || $orient0 ne $orient1} {
    error "eco: the repair moved $name"
  }
  if {$master0 ne $master1} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master0 {} base0
    regsub {_ASAP7_75t_(R|L|SL)$} $master1 {} base1
    if {$base0 ne $base1 || $base0 eq $master0} {
      error "eco: $name changed from $master0 to $master1, not a threshold-voltage swap"
    }
    incr swapped
  }
}
puts "eco: $swapped cells swapped to another threshold voltage, none moved, added or removed"
report_misses repaired

# BUFFERING ROUND
# What the swaps leave is repaired by buffering and sizing, with the new and
# resized cells legalized around every other cell and their nets routed
# again: slew by repair_design, setup by sizing, and hold at both corners
# with scan_en free, as in the global-route stage.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
proc net_pins {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
remove_fillers
set nets_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}

# The global router gets the global-route stage's layers and adjustments.
set top_layer $::env(TOP_LAYER)
set router_top_layer [[[ord::get_db_tech] findRoutingLayer [expr {[[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_routing_layers -signal M2-$router_top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $router_top_layer 1.0
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.5
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile"} {
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}
global_route -start_incremental

# Nets that the repair makes or changes get placement estimates, and the
# others keep their extracted parasitics. With none, route-16's repeaters
# read their new nets as bare pins: wire35746 (BUFx2) was left driving
# 150 um and 49 fF, 327 ps of slew, and setup fell from -30.6 ps before
# routing to -97.0 ps after it.
est::set_parasitics_src placement

# The port nets are left as they are. Their routes cross the tile rows on
# M7, and in a trial on route-15 the detailed router could not route the
# repair's changes to the return data's nets again around the tiles' edges
# (2,322 markers after 20 iterations, most on rret_data nets).
set port_nets [get_nets -quiet [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
puts "eco: [llength $port_nets] port nets left as they are"
set_dont_touch $port_nets
repair_design
report_misses buffer_slew

# Hold buffers took setup from -17.2 to -53.5 ps in a trial on route-15, on
# the result paths from res_ready, whose input buffer got one ahead of its
# fanout whatever the setup margin. Sizing after them gave -17.2 ps back and
# left hold at -5.5 ps on 4 endpoints, and a second hold pass only repeated
# the loss (-40.6 ps), so the round ends on sizing.
set sizing {-setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -repair_tns 100 -max_passes 20}
repair_timing {*}$sizing
report_misses buffer_setup
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
report_misses buffer_hold
repair_timing {*}$sizing
report_misses buffer_sizing
unset_dont_touch $port_nets

# LEGALIZATION
set locked {}
set planned [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set planned $name [$inst getLocation]
  } elseif {[dict get $cells_before $name] eq [footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The resizer puts some buffers inside a tile's or an SRAM's outline, and
# the legalizer then slides them along their row to the nearest free site,
# up to 100 um away at the row ends (a trial on route-15: 252 new cells moved
# more than 25 um). They are moved beside their chain's pins first.
set lifted [move_new_cells $block $planned 20]
# New cells keep a site free on each side. A hold buffer that abutted a
# locked register left its D pin without an access point, and the detailed
# router stopped on it in its third iteration (DRT-1231, trial on route-15).
set_placement_padding -instances [get_cells [dict keys $planned]] -left 1 -right 1
detailed_placement -max_displacement {100 20}
set_placement_padding -instances [get_cells [dict keys $planned]] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set displaced [dict create 0-5 0 5-25 0 25+ 0]
dict for {name location} $planned {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  dict incr displaced [expr {$distance < 5 ? "0-5" : ($distance < 25 ? "5-25" : "25+")}]
}
set resized 0
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [footprint $inst] ne $cell} {
    incr resized
  }
}
puts "eco: [dict size $planned] cells added, $resized resized, $lifted moves off a macro"
puts "eco: new cells from the resizer's places (um): $displaced"

# REROUTING
# A net whose pins, cells or places changed loses its detailed route. The
# detailed router then routes it from this session's incremental guides.
set rerouted 0
set created 0
dict for {name pins} [net_pins $block] {
  if {![dict exists $nets_before $name]} {
    incr created
  } elseif {[dict get $nets_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# A register beside a new cell can lose the access point of a pin whose net
# kept its wire, and the detailed router then stops on DRT-1231 once it
# rips that net up (twice in a trial on route-15, at a D and an SE pin, each
# costing a new start of the router). The signal nets of every cell within
# two sites of a new one are therefore routed again too.
set site [[lindex [$block getRows] 0] getSite]
set reach [expr {2 * [$site getWidth]}]
set buckets [dict create]
set bucket_width [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[dict exists $planned [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_width}]} {$x <= [$box xMax] / $bucket_width} {incr x} {
    dict lappend buckets "$x [$box yMin]" $inst
  }
}
set neighbours [dict create]
dict for {name location} $planned {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set x [expr {$x0 / $bucket_width}]} {$x <= $x1 / $bucket_width} {incr x} {
    if {![dict exists $buckets "$x [$box yMin]"]} {
      continue
    }
    foreach other [dict get $buckets "$x [$box yMin]"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
        dict set neighbours $other 1
      }
    }
  }
}
set neighbour_nets 0
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr neighbour_nets
  }
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
puts "eco: $created new nets, $rerouted nets to route again, and $neighbour_nets nets of [dict size $neighbours] cells beside new ones"

# ROUTING PASS
# Each attempt is a session of its own from the repaired database, and a
# pin on which one stops with DRT-1231 has its net's wire taken out in the
# next (up to four attempts).
write_db $level_dir/6_1_eco.repaired.odb
set stop_pins {}
for {set attempt 1} {1} {incr attempt} {
  set log $level_dir/6_1_eco.route.log
  set failed [catch {exec env ECO_ROUTE_PINS=$stop_pins openroad -no_init -exit flow/eco_route_top.tcl > $log 2>@1}]
  set stream [open $log]
  set text [read $stream]
  close $stream
  file copy -force $log $level_dir/6_1_eco.route_$attempt.log
  set markers ""
  foreach line [split $text \n] {
    if {[string match "eco route:*" $line]} {
      puts "eco: [string range $line 10 end]"
    }
    regexp {Number of violations = (\d+)} $line -> markers
  }
  if {!$failed} {
    break
  }
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "eco: the route pass stopped in attempt $attempt, see $log"
  }
  lappend stop_pins {*}$pins
  puts "eco: route attempt $attempt stopped on DRT-1231 at [join $pins {, }]"
}
puts "eco: route pass ended with $markers markers in attempt $attempt"

# EXTRACTED TIMING OF THE ROUTED REPAIR
extract $level_dir/6_1_eco.odb $level_dir/6_1_eco.spef
report_misses after
