set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  channels: no database given (openroad -db FILE)"
  exit 1
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set limit_um 10.0
set failed 0

proc item {name pass figure limit} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s  %s: %s (limit %s)" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc channel {name width} {
  global limit_um
  if {$width < 0} {
    item $name 0 [format "overlap of %.2f um" [expr {-$width}]] "0 to $limit_um um"
  } else {
    item $name [expr {$width <= $limit_um}] [format "%.2f um" $width] "$limit_um um"
  }
}

# MACROS
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "vsa_tile"} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 15} {
  item "$level macros" 0 "[llength $tiles] tiles and [llength $srams] SRAMs" "8 tiles and 15 SRAMs"
  exit 1
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# BAND
# The band is made of the SRAMs and the standard-cell rows between the two
# tile rows. A tile belongs to the row on its side of the SRAMs, and its gap
# to the band runs from its edge to the nearest SRAM or row across its width.
set sram_bottom [lindex [lsort -integer [lmap sram $srams {[$sram getBBox] yMin}]] 0]
set sram_top [lindex [lsort -integer -decreasing [lmap sram $srams {[$sram getBBox] yMax}]] 0]
set north {}
set south {}
foreach tile $tiles {
  if {[[$tile getBBox] yMin] >= $sram_top} {
    lappend north $tile
  } elseif {[[$tile getBBox] yMax] <= $sram_bottom} {
    lappend south $tile
  } else {
    item "[$tile getName] beside the band" 0 "overlaps the band's SRAMs" "north or south of the band"
  }
}
if {[llength $north] == 0 || [llength $south] == 0} {
  item "$level tile rows" 0 "[llength $north] tiles north and [llength $south] south of the SRAMs" "a row on each side"
  exit 1
}
set rows_low [lindex [lsort -integer [lmap tile $north {[$tile getBBox] yMin}]] 0]
set rows_high [lindex [lsort -integer -decreasing [lmap tile $south {[$tile getBBox] yMax}]] 0]
set band_boxes [lmap sram $srams {$sram getBBox}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $rows_high && [$box yMax] <= $rows_low} {
    lappend band_boxes $box
  }
}

proc band_gap {tile side} {
  set tile_box [$tile getBBox]
  set gap ""
  foreach box $::band_boxes {
    if {[$box xMax] <= [$tile_box xMin] || [$box xMin] >= [$tile_box xMax]} {
      continue
    }
    if {$side eq "north"} {
      set distance [expr {[$tile_box yMin] - [$box yMax]}]
    } else {
      set distance [expr {[$box yMin] - [$tile_box yMax]}]
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  return $gap
}

# TILE TO TILE
foreach row [list $north $south] {
  set row [lsort -command by_x $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    channel "[$west getName] to [$east getName]" [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
}

# TILE TO BAND
foreach tile $north {
  channel "[$tile getName] to the band" [microns [band_gap $tile north]]
}
foreach tile $south {
  channel "[$tile getName] to the band" [microns [band_gap $tile south]]
}

# SRAM TO SRAM
# SRAMs whose x ranges overlap are stacked in one column. A gap between two
# columns that an SRAM's pin edge faces, and that holds standard-cell rows,
# is a placement region for the logic at those pins and no channel. Any
# other gap between columns, and the gap between stacked macros, is a
# channel.
proc pin_sides {sram} {
  set box [$sram getBBox]
  set west 0
  set east 0
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  return [list $west $east]
}

proc rows_in {x0 x1 y0 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set srams [lsort -command by_x $srams]
set columns {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[llength $columns] > 0 && [$box xMin] < [lindex $columns end 2]} {
    lassign [lindex $columns end] members x_min x_max
    lset columns end [list [concat $members [list $sram]] $x_min [expr {max($x_max, [$box xMax])}]]
  } else {
    lappend columns [list [list $sram] [$box xMin] [$box xMax]]
  }
}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  set west_name [join [lmap sram [lindex $west 0] {$sram getName}] "+"]
  set east_name [join [lmap sram [lindex $east 0] {$sram getName}] "+"]
  set width [microns [expr {[lindex $east 1] - [lindex $west 2]}]]
  set facing 0
  foreach sram [lindex $west 0] {
    incr facing [lindex [pin_sides $sram] 1]
  }
  foreach sram [lindex $east 0] {
    incr facing [lindex [pin_sides $sram] 0]
  }
  if {$facing > 0 && [rows_in [lindex $west 2] [lindex $east 1] $sram_bottom $sram_top]} {
    puts [format "INFO  %s to %s: placement region of %.2f um, %d SRAM pins facing it" $west_name $east_name $width $facing]
  } else {
    channel "$west_name to $east_name" $width
  }
}
proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
foreach column $columns {
  set members [lsort -command by_y [lindex $column 0]]
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    channel "[$lower getName] to [$upper getName] (stacked)" [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
}

puts "check_channels $level: $failed failed"
exit [expr {$failed > 0}]
