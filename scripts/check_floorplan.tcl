set level $::env(LEVEL)
set database $::env(DATABASE)
read_db $database

# A floorplan database has its macros, pins, grid and scan flops, but no
# placed cells and no chains yet, so those targets are left to the placed check.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed floorplan}} {
  error "check_floorplan: unknown stage $stage"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set met 0
set missed 0
set skipped 0

proc check {name condition {detail ""}} {
  global met missed
  if {[uplevel 1 [list expr $condition]]} {
    incr met
    puts "met     $name"
  } else {
    incr missed
    puts "MISSED  $name: $detail"
  }
}

proc skip {name} {
  global skipped
  incr skipped
  puts "skipped $name: not built before placement"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc tech_layer {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc routing_level {name} {
  return [[tech_layer $name] getRoutingLevel]
}

# Areas are a box and a list {x0 y0 x1 y1} in database units.
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc contains {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# TARGETS
if {$level eq "vsa_tile"} {
  set top_layer M6
  set supply_layer M6
} elseif {$level eq "vsa_top"} {
  set top_layer M7
  set supply_layer M7
} else {
  error "check_floorplan: unknown level $level"
}
set utilization_target 0.60
set utilization_margin 0.05
set keepout_um 30.0
set keepout_layers {M1 M2 M3 M4 M5}
set channel_um 10.0

# PINS
# Every signal pin is placed on the die edge. The side is the die edge that the
# pin's shape touches, and its offset is the centre of the shape along that edge.
proc pin_shape {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc pin_side {bterm} {
  global die
  set boxes [pin_shape $bterm]
  if {[llength $boxes] == 0} {
    return unplaced
  }
  set box [lindex $boxes 0]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc pin_layer {bterm} {
  set box [lindex [pin_shape $bterm] 0]
  if {$box eq ""} {
    return none
  }
  return [[$box getTechLayer] getName]
}

proc pin_offset {bterm} {
  set box [lindex [pin_shape $bterm] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
}

if {$level eq "vsa_tile"} {
  set side_rules {
    {chain_in_*} west
    {chain_out_*} east
    {scan_in*} west
    {scan_out*} east
    {*} south
  }
} else {
  set side_rules {
    {greq_*} south
    {rret_*} south
    {res_*} north
    {apb_*} west
    {clk} west
    {pclk} west
    {rst_n} west
    {presetn} west
    {scan_*} west
  }
}

set wrong_side {}
foreach bterm $signal_pins {
  set name [$bterm getName]
  set wanted none
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend wrong_side "$name on $side, wanted $wanted"
  }
}
check "pin sides" {[llength $wrong_side] == 0} [some $wrong_side]

# Chain and scan pins face their partners on the opposite edge, so a straight
# wire on one layer joins neighbouring tiles.
if {$level eq "vsa_tile"} {
  foreach {west_prefix east_prefix} {chain_in chain_out scan_in scan_out} {
    set unmatched {}
    set pairs 0
    foreach bterm $signal_pins {
      set name [$bterm getName]
      if {![string match ${west_prefix}* $name]} {
        continue
      }
      set partner [$block findBTerm [string map [list $west_prefix $east_prefix] $name]]
      if {$partner eq "NULL"} {
        lappend unmatched "$name has no partner"
        continue
      }
      incr pairs
      if {[pin_side $bterm] eq "unplaced" || [pin_side $partner] eq "unplaced"} {
        lappend unmatched "$name unplaced"
      } elseif {[pin_offset $bterm] != [pin_offset $partner] || [pin_layer $bterm] ne [pin_layer $partner]} {
        lappend unmatched [format "%s at %.3f um on %s, %s at %.3f um on %s" $name [microns [pin_offset $bterm]] \
          [pin_layer $bterm] [$partner getName] [microns [pin_offset $partner]] [pin_layer $partner]]
      }
    }
    check "$west_prefix and $east_prefix matched" {$pairs > 0 && [llength $unmatched] == 0} \
      [expr {$pairs == 0 ? "no $west_prefix pins" : [some $unmatched]}]
  }
}

# LAYERS
# The routing range that the flow set with set_routing_layers is stored in the
# database, and every pin and supply wire must keep below the level's top layer.
set top_level [routing_level $top_layer]
if {$stage eq "floorplan"} {
  # The routing range is stored from placement on, so the flow's setting is read.
  set flow_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : ""}]
  check "flow routing layers up to $top_layer" \
    {$flow_layer ne "" && [tech_layer $flow_layer] ne "NULL" && [routing_level $flow_layer] > 0 && [routing_level $flow_layer] <= $top_level} \
    [expr {$flow_layer eq "" ? "TOP_LAYER is not set" : "the flow routes up to $flow_layer"}]
} else {
  set flow_top [$block getMaxRoutingLayer]
  check "flow routing layers up to $top_layer" {$flow_top > 0 && $flow_top <= $top_level} \
    [expr {$flow_top > 0 ? "the flow routes up to [[$tech findRoutingLayer $flow_top] getName]" : "the database holds no routing layers"}]
}

set high_pins {}
foreach bterm $signal_pins {
  set layer [pin_layer $bterm]
  if {$layer ne "none" && [routing_level $layer] > $top_level} {
    lappend high_pins "[$bterm getName] on $layer"
  }
}
check "signal pins up to $top_layer" {[llength $high_pins] == 0} [some $high_pins]

set wrong_supply {}
foreach bterm $supply_pins {
  foreach box [pin_shape $bterm] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $supply_layer} {
      lappend wrong_supply "[$bterm getName] on $layer"
    }
  }
}
check "supply pins on $supply_layer" {[llength $supply_pins] > 0 && [llength $wrong_supply] == 0} \
  [expr {[llength $supply_pins] == 0 ? "no supply pins" : [some [lsort -unique $wrong_supply]]}]

set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
check "supply wires up to $top_layer" {[llength $high_wires] == 0} [some [lsort -unique $high_wires]]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
if {$stage eq "floorplan"} {
  skip "every instance placed"
  skip "utilization"
} else {
  check "every instance placed" {[llength $unplaced] == 0} "[llength $unplaced] unplaced: [some $unplaced]"
  if {$level eq "vsa_tile"} {
    check [format "utilization %.1f%% near %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]] \
      {abs($utilization - $utilization_target) <= $utilization_margin} \
      [format "%.0f um2 of cells in %.0f um2 of core" $cell_area $core_area]
  } else {
    puts [format "note    utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

# KEEP-OUT
# The droop monitor of the cluster sits in the northeast corner of the top, so
# no cell, placement or wire below M6 may enter it.
if {$level eq "vsa_top"} {
  set keepout [list [expr {[$die xMax] - round($keepout_um * $dbu)}] \
    [expr {[$die yMax] - round($keepout_um * $dbu)}] [$die xMax] [$die yMax]]

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  check "no cell in the keep-out" {[llength $inside] == 0} "[llength $inside] cells: [some $inside]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[contains [$blockage getBBox] $keepout]} {
      set blocked 1
    }
  }
  check "placement blockage over the keep-out" {$blocked} "no placement blockage covers it"

  set open_layers {}
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [contains $box $keepout]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers $layer
    }
  }
  check "routing blockages over the keep-out" {[llength $open_layers] == 0} "open on [join $open_layers {, }]"

  set low_wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < [routing_level M6] && [overlaps $box $keepout]} {
          lappend low_wires "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach bterm $signal_pins {
    foreach box [pin_shape $bterm] {
      if {[[$box getTechLayer] getRoutingLevel] < [routing_level M6] && [overlaps $box $keepout]} {
        lappend low_wires "pin [$bterm getName]"
      }
    }
  }
  check "no wire below M6 in the keep-out" {[llength $low_wires] == 0} [some [lsort -unique $low_wires]]
}

# TILE ROWS
# Tiles 0 to 3 run west to east north of the SRAM band in R0, and tiles 4 to 7
# run east to west south of it in R180, so tile 4 sits below tile 3.
if {$level eq "vsa_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "vsa_tile"} {
      if {[regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
        dict set tiles $index $inst
      }
    } else {
      lappend srams $inst
    }
  }
  check "eight tiles u_tile_0 to u_tile_7" {[dict size $tiles] == 8} "found [lsort [dict keys $tiles]]"
  check "fifteen SRAMs in the band" {[llength $srams] == 15} "found [llength $srams]"

  if {[dict size $tiles] == 8 && [llength $srams] > 0} {
    set band_bottom [[[lindex $srams 0] getBBox] yMin]
    set band_top [[[lindex $srams 0] getBBox] yMax]
    foreach sram $srams {
      set band_bottom [expr {min($band_bottom, [[$sram getBBox] yMin])}]
      set band_top [expr {max($band_top, [[$sram getBBox] yMax])}]
    }

    set rows_low [[[dict get $tiles 0] getBBox] yMin]
    set rows_high [[[dict get $tiles 7] getBBox] yMax]
    foreach index {1 2 3} {
      set rows_low [expr {min($rows_low, [[[dict get $tiles $index] getBBox] yMin])}]
    }
    foreach index {4 5 6} {
      set rows_high [expr {max($rows_high, [[[dict get $tiles $index] getBBox] yMax])}]
    }
    set band_boxes [lmap sram $srams {$sram getBBox}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $rows_high && [$row_box yMax] <= $rows_low} {
        lappend band_boxes $row_box
      }
    }

    set wrong_orient {}
    set wrong_row {}
    set wide_channels {}
    for {set index 0} {$index < 8} {incr index} {
      set tile [dict get $tiles $index]
      set box [$tile getBBox]
      set north [expr {$index < 4}]
      set wanted [expr {$north ? "R0" : "R180"}]
      if {[$tile getOrient] ne $wanted} {
        lappend wrong_orient "u_tile_$index in [$tile getOrient]"
      }
      # The band is its SRAMs and the rows between the tile rows, and a tile's
      # channel runs to the nearest of them across the tile's width.
      set gap ""
      foreach band_box $band_boxes {
        if {[$band_box xMax] <= [$box xMin] || [$band_box xMin] >= [$box xMax]} {
          continue
        }
        if {$north} {
          set distance [microns [expr {[$box yMin] - [$band_box yMax]}]]
        } else {
          set distance [microns [expr {[$band_box yMin] - [$box yMax]}]]
        }
        if {$gap eq "" || $distance < $gap} {
          set gap $distance
        }
      }
      if {$gap < 0} {
        lappend wrong_row [format "u_tile_%d overlaps the band by %.2f um" $index [expr {-$gap}]]
      } elseif {$gap > $channel_um} {
        lappend wide_channels [format "u_tile_%d to the band %.2f um" $index $gap]
      }
    }

    foreach {west east} {0 1 1 2 2 3 7 6 6 5 5 4} {
      set west_box [[dict get $tiles $west] getBBox]
      set east_box [[dict get $tiles $east] getBBox]
      set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {$gap < 0} {
        lappend wrong_row [format "u_tile_%d is not west of u_tile_%d" $west $east]
      } elseif {$gap > $channel_um} {
        lappend wide_channels [format "u_tile_%d to u_tile_%d %.2f um" $west $east $gap]
      }
    }
    set turn_north [[dict get $tiles 3] getBBox]
    set turn_south [[dict get $tiles 4] getBBox]
    if {[$turn_south xMax] <= [$turn_north xMin] || [$turn_south xMin] >= [$turn_north xMax]} {
      lappend wrong_row "u_tile_4 is not below u_tile_3"
    }

    check "tile orientation" {[llength $wrong_orient] == 0} [some $wrong_orient]
    check "tile rows around the band" {[llength $wrong_row] == 0} [some $wrong_row]
    check "channels at most $channel_um um" {[llength $wide_channels] == 0} [some $wide_channels]
  }
}

# SCAN CHAINS
# Chains are traced through buffers and inverters from each scan_in port to its
# scan_out port. At the top a tile passes chain k from its scan_in[k] pin to
# its scan_out[k] pin.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  if {$pin eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The next scan element that a net feeds: a flop's SI, a tile's scan_in or a
# scan_out port, with repeaters passed through. A flop that also drives a
# functional output port does not fork its chain.
proc next_elements {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list tile $inst $chain]
    } elseif {[is_repeater $master]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend found {*}[next_elements $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# The port or cell output at the root of a net, passing repeaters, and clock
# gates from GCLK back to CLK.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [input_net $inst CLK]
    } elseif {[is_repeater $master]} {
      set net [input_net $inst ""]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {$net eq "NULL"} {
      return undriven
    }
  }
  return "a path of 64 repeaters"
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    lappend plain_flops "[$inst getName] ([$master getName])"
  } else {
    lappend flops $inst
  }
}
check "every flop is a scan flop" {[llength $plain_flops] == 0} "[llength $plain_flops] plain: [some $plain_flops]"

set wrong_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[string match ICG* [$master getName]] ? "SE" : "SI"}]
  if {![$master isSequential] || [$master findMTerm $pin] eq "NULL"} {
    continue
  }
  set net [input_net $inst SE]
  set source [expr {$net eq "NULL" ? "nothing" : [source_of $net]}]
  if {$source ne "scan_en"} {
    lappend wrong_enable "[$inst getName]/SE from $source"
  }
}
check "scan_en reaches every SE pin" {[llength $wrong_enable] == 0} "[llength $wrong_enable] pins: [some $wrong_enable]"

set chains [expr {$level eq "vsa_tile" ? 8 : 16}]
if {$stage eq "floorplan"} {
  skip "$chains chains from scan_in to scan_out"
  skip "every scan flop on a chain"
} else {
  set on_chain [dict create]
  set chain_faults {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set tiles_passed {}
    set clocks {}
    set end ""
    while {$end eq ""} {
      set next [next_elements $net]
      if {[llength $next] == 0} {
        set end "stops before a scan_out port"
        break
      }
      if {[llength $next] > 1} {
        set end "forks into [llength $next] elements"
        break
      }
      lassign [lindex $next 0] kind element tile_chain
      if {$kind eq "port"} {
        set end $element
      } elseif {$kind eq "tile"} {
        lappend tiles_passed [$element getName]
        set iterm [$element findITerm "scan_out\[$tile_chain\]"]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } else {
        if {[dict exists $on_chain [$element getName]]} {
          set end "meets [$element getName] a second time"
          break
        }
        dict set on_chain [$element getName] $chain
        incr length
        set clock_net [input_net $element CLK]
        dict set clocks [expr {$clock_net eq "NULL" ? "none" : [source_of $clock_net]}] 1
        set net [output_net $element]
      }
      if {$end eq "" && $net eq "NULL"} {
        set end "ends on an open output"
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain $end"
      continue
    }
    set clocks [dict keys $clocks]
    if {$level eq "vsa_top"} {
      if {$chain < 8 && $tiles_passed ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
        lappend chain_faults "chain $chain passes [some $tiles_passed]"
      }
      if {$chain >= 8 && [llength $tiles_passed] > 0} {
        lappend chain_faults "chain $chain passes tiles"
      }
      set wanted [expr {$chain == 15 ? "pclk" : "clk"}]
      if {$length > 0 && $clocks ne $wanted} {
        lappend chain_faults "chain $chain has flops on [join $clocks {, }]"
      }
    }
    lappend lengths $length
  }
  set missing_flops {}
  foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing_flops [$inst getName]
    }
  }
  check "$chains chains from scan_in to scan_out" {[llength $chain_faults] == 0} [some $chain_faults]
  check "every scan flop on a chain" {[llength $missing_flops] == 0} "[llength $missing_flops] left out: [some $missing_flops]"
  puts "note    chain lengths $lengths"
}

puts "check_floorplan $level: $met targets met, $missed missed, $skipped left to the placed design"
if {$missed > 0} {
  exit 1
}
