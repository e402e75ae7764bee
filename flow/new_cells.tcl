# NEW CELLS
# The resizer places a buffer on its net's route, which can lie inside a tile
# or an SRAM outline, and the legalizer then slides it to the nearest free
# row. For the hold buffers of return ports under tile 7 that was the west
# column, up to 40 um off the net's own span, and the nets back to the band
# then crossed the tile's west edge (route-16: 65 router shorts there). A new buffer inside a
# macro is therefore moved ahead of legalization to the macro's edge on the
# side of its chain's sinks, and one on a chain from an input port that
# stands more than the margin outside the box of the chain's pins is moved
# to the centre of the sinks.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc inside_macro {boxes x y} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Just outside the macro edge nearest to the pin.
proc outside_pin {iterm width height} {
  lassign [box_centre [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width - 2 * $height}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 2 * $height}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 3 * $height}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 2 * $height}]]]
  return [lindex [lsort -stride 2 -index 0 -integer $sides] 1]
}

# The point on the macro's edge that adds the least to the way from the
# cell to its sinks.
proc macro_exit {box x y width height to_x to_y} {
  set best ""
  foreach exit [list \
      [list [expr {[$box xMin] - $width - 2 * $height}] $y] \
      [list [expr {[$box xMax] + 2 * $height}] $y] \
      [list $x [expr {[$box yMin] - 3 * $height}]] \
      [list $x [expr {[$box yMax] + 2 * $height}]]] {
    lassign $exit exit_x exit_y
    set length [expr {abs($exit_x - $x) + abs($exit_y - $y) + abs($to_x - $exit_x) + abs($to_y - $exit_y)}]
    if {$best eq "" || $length < $best} {
      set best $length
      set target $exit
    }
  }
  return $target
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  return $net
}

# Pins beyond a chain of new cells, as {kind object} pairs: the driver
# side's, then the sinks'.
proc chain_ends {inst new_cells direction depth} {
  set ends {}
  if {$depth > 20} {
    return $ends
  }
  foreach iterm [$inst getITerms] {
    if {($direction eq "sinks") != [$iterm isOutputSignal]} {
      continue
    }
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($direction eq "sinks") == [$other isOutputSignal]} {
        continue
      }
      if {[dict exists $new_cells [$other_inst getName]]} {
        lappend ends {*}[chain_ends $other_inst $new_cells $direction [expr {$depth + 1}]]
      } else {
        lappend ends [list iterm $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list bterm $bterm]
    }
  }
  return $ends
}

proc move_new_cells {block new_cells margin} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block]
  set moved 0
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [box_centre [$inst getBBox]] x y
    set drivers [chain_ends $inst $new_cells drivers 0]
    set from_port [expr {[llength $drivers] == 1 && [lindex $drivers 0 0] eq "bterm"}]
    set box [inside_macro $boxes $x $y]
    if {$box eq "" && !$from_port} {
      continue
    }
    set sinks [chain_ends $inst $new_cells sinks 0]
    if {[llength $sinks] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach end [concat $drivers $sinks] {
      lassign [box_centre [[lindex $end 1] getBBox]] end_x end_y
      lappend xs $end_x
      lappend ys $end_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set outside [expr {max([lindex $xs 0] - $x, $x - [lindex $xs end], 0) + max([lindex $ys 0] - $y, $y - [lindex $ys end], 0)}]
    if {$box eq "" && $outside <= $margin * $dbu} {
      continue
    }

    # Sinks count at their cell, or beside their macro pin.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach end $sinks {
      lassign $end kind object
      if {$kind ne "iterm"} {
        continue
      }
      if {[[[$object getInst] getMaster] isBlock]} {
        lassign [outside_pin $object $width $height] end_x end_y
      } else {
        lassign [box_centre [$object getBBox]] end_x end_y
        if {[inside_macro $boxes $end_x $end_y] ne ""} {
          continue
        }
      }
      incr sum_x $end_x
      incr sum_y $end_y
      incr count
    }
    if {$count == 0} {
      continue
    }
    set to_x [expr {$sum_x / $count}]
    set to_y [expr {$sum_y / $count}]
    if {$box ne ""} {
      set target [macro_exit $box $x $y $width $height $to_x $to_y]
    } else {
      set target [list [expr {$to_x - $width / 2}] $to_y]
    }
    $inst setLocation {*}$target
    incr moved
  }
  return $moved
}
