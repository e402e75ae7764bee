source flow/setup.tcl
read_db $level_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set block [ord::get_db_block]

# REPAIR MOVES
# The repair keeps every routed wire: it only swaps a cell for its variant of
# another threshold voltage, whose pins and obstructions in the kit's LEF are
# the same shapes (the variants differ only in their implant layers), so no
# net needs a new route. The stage used to buffer and resize as well, then
# reroute incrementally; on route-7 the detailed router rerouted the whole
# die from the session's fresh global routes and stopped on DRT-1231 at an
# SRAM pin (see runs/route7.rst), so moves that change geometry are not used
# here. The resizer's own threshold-voltage move (repair_timing -sequence
# vt_swap) crashed on this database at its first swap, in the global
# router's database callback (grt::GlobalRouter::addDirtyNet under
# odb::dbInst::swapMaster), with or without the router's layers set, so the
# swaps are made below with replace_cell and timed by the analyzer. No
# parasitics are estimated in this session: with placement estimates set, a
# swapped cell's nets lost their extracted parasitics to estimates, and the
# first trial's pass went from -156.4 to -1,327.5 ps.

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

# CHECKPOINT
write_db $level_dir/6_1_eco.odb
extract $level_dir/6_1_eco.odb $level_dir/6_1_eco.spef
report_misses after
