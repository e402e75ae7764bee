set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  tracks: no database given (openroad -db FILE)"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# BLOCKED SPANS
# A macro blocks every layer on which its view has an obstruction, over its
# whole outline. Supply straps block the tracks they cover.
set macro_layers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $macro_layers [$master getName]]} {
    set layers {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
    dict set macro_layers [$master getName] $layers
  }
}

proc blockers {layer_name} {
  set boxes {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $layer_name in [dict get $::macro_layers [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Free tracks of a layer across a cut. A vertical layer is counted along a
# horizontal cut at y from x0 to x1, a horizontal layer along a vertical cut
# at x from y0 to y1. A track is blocked where a blocker covers it at the cut
# within half a pitch.
proc free_tracks {layer_name cut position low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$cut eq "horizontal"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [$layer getPitch]
  set spans {}
  foreach box $::blocked($layer_name) {
    lassign $box x0 y0 x1 y1
    if {$cut eq "horizontal"} {
      if {$y0 <= $position && $y1 >= $position} {
        lappend spans [list [expr {$x0 - $pitch / 2}] [expr {$x1 + $pitch / 2}]]
      }
    } elseif {$x0 <= $position && $x1 >= $position} {
      lappend spans [list [expr {$y0 - $pitch / 2}] [expr {$y1 + $pitch / 2}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set free 0
  set total 0
  set index 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    while {$index < [llength $spans] && [lindex $spans $index 1] < $track} {
      incr index
    }
    set covered 0
    for {set other $index} {$other < [llength $spans] && [lindex $spans $other 0] <= $track} {incr other} {
      if {[lindex $spans $other 1] >= $track} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  return [list $free $total]
}

# NETS ACROSS A CUT
# A signal net crosses a cut when it has pins on both sides of the line.
# Pin positions are those of the placed cells, so on a floorplan only the
# macros' and ports' pins count.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points [pin_points $net]
  if {[llength $points] < 2} {
    continue
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  lappend nets [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

proc crossing {cut position low high} {
  set count 0
  foreach net $::nets {
    lassign $net x0 x1 y0 y1
    if {$cut eq "horizontal"} {
      if {$y0 < $position && $y1 > $position && $x1 >= $low && $x0 <= $high} {
        incr count
      }
    } elseif {$x0 < $position && $x1 > $position && $y1 >= $low && $y0 <= $high} {
      incr count
    }
  }
  return $count
}

foreach layer {M2 M3 M4 M5 M6 M7} {
  set blocked($layer) [blockers $layer]
}

# CUTS
# Across each tile row, half way up the tiles, over the whole die; through
# the band at the middle of each macro column and each pin region, over the
# whole height.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vsa_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set tile_mids [lsort -integer -unique [lmap tile $tiles {
  expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2}
}]]
puts "cut                              needs  M2 free/all   M3 free/all   M4 free/all   M5 free/all   M6 free/all   M7 free/all"
proc report {name cut position low high} {
  set line [format "%-32s %6d" $name [crossing $cut $position $low $high]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set direction [[$::tech findLayer $layer] getDirection]
    if {($cut eq "horizontal") == ($direction eq "VERTICAL")} {
      lassign [free_tracks $layer $cut $position $low $high] free total
      append line [format "  %5d/%-6d" $free $total]
    } else {
      append line "  [string repeat " " 12]"
    }
  }
  puts $line
}
foreach y $tile_mids {
  report [format "tile row at y %.1f" [microns $y]] horizontal $y [$die xMin] [$die xMax]
}
set columns [lsort -integer -unique [lmap sram $srams {
  expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}
}]]
foreach x $columns {
  report [format "band at x %.1f" [microns $x]] vertical $x [$die yMin] [$die yMax]
}
