set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  keep-out: no database given (openroad -db FILE)"
  exit 1
}
set level [$block getName]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc item {name pass figure limit} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s  %s: %s (limit %s)" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

if {$level ne "vsa_top"} {
  item "$level keep-out" 0 "the keep-out belongs to vsa_top" "vsa_top"
  exit 1
}

# REGION
set size [expr {round(30.0 * $dbu)}]
set die [$block getDieArea]
set region [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
set below [[$tech findLayer M6] getRoutingLevel]
puts [format "note  keep-out %.3f %.3f to %.3f %.3f um, layers below M6" {*}[lmap value $region {expr {double($value) / $dbu}}]]

# Shapes that only touch the region's edge are outside it.
proc inside {x0 y0 x1 y1} {
  lassign $::region left bottom right top
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

proc box_inside {box} {
  return [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc low_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $::below}]
}

# A via counts when its bottom layer is below M6.
proc low_via {via} {
  return [expr {$via ne "NULL" && [low_layer [$via getBottomLayer]]}]
}

# CELLS
set cells {}
foreach inst [$block getInsts] {
  if {[box_inside [$inst getBBox]]} {
    lappend cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
item "cells in the keep-out" [expr {[llength $cells] == 0}] [string trim "[llength $cells] [some $cells]"] "0"

# SIGNAL ROUTING
set routed 0
set signal {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set low [expr {[low_via [$shape getTechVia]] || [low_via [$shape getVia]]}]
      } else {
        set low [low_layer [$shape getTechLayer]]
      }
      if {$low} {
        lappend signal [$net getName]
      }
    }
  }
}
set signal [lsort -unique $signal]
if {$routed == 0} {
  item "signal wires and vias below M6 in the keep-out" 0 "no net is routed in this database" "0 nets"
} else {
  item "signal wires and vias below M6 in the keep-out" [expr {[llength $signal] == 0}] \
    [string trim "[llength $signal] of $routed routed nets [some $signal]"] "0 nets"
}

# SUPPLY ROUTING
set supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![box_inside $box]} {
        continue
      }
      if {[$box isVia]} {
        set low [expr {[low_via [$box getTechVia]] || [low_via [$box getBlockVia]]}]
      } else {
        set low [low_layer [$box getTechLayer]]
      }
      if {$low} {
        lappend supply [$net getName]
      }
    }
  }
}
set supply [lsort -unique $supply]
item "supply wires and vias below M6 in the keep-out" [expr {[llength $supply] == 0}] [string trim "[llength $supply] nets [some $supply]"] "0 nets"

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_inside $box] && [low_layer [$box getTechLayer]]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
set pins [lsort -unique $pins]
item "pin shapes below M6 in the keep-out" [expr {[llength $pins] == 0}] [string trim "[llength $pins] [some $pins]"] "0"

puts "check_keepout $level: $failed failed"
exit [expr {$failed > 0}]
