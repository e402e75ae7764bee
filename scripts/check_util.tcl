set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  utilization: no database given (openroad -db FILE)"
  exit 1
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc item {name pass figure limit} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s  %s: %s (limit %s)" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

# TARGETS
# Target utilization and tolerance in points. The top has no stated target, so
# its figures are printed as notes.
set targets {vsa_tile {60.0 5.0}}

# AREAS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr cells
  }
}
puts [format "note  %s: %d cells and taps, %.1f um2, macros %.1f um2, core %.1f um2" $level $cells $cell_area $macro_area $core_area]

if {$core_area <= 0 || $cells == 0} {
  item "$level core utilization" 0 "no core or no cells in the database" "measurable"
  exit 1
}

# UTILIZATION
# Cells, taps and macros over the core, fill left out.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $targets $level]} {
  lassign [dict get $targets $level] target tolerance
  item "$level core utilization" [expr {abs($utilization - $target) <= $tolerance}] [format "%.1f%%" $utilization] \
    [format "%.1f%% to %.1f%%" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
} else {
  puts [format "note  %s core utilization %.1f%% with macros, no target stated" $level $utilization]
}

# At the top, the share of the core that macros and placement blockages leave
# to standard cells. Blockages are clipped to the core and taken as clear of
# the macros.
if {$macro_area > 0} {
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set blocked [expr {$blocked + double($width) * $height / $dbu / $dbu}]
    }
  }
  set free [expr {$core_area - $macro_area - $blocked}]
  puts [format "note  %s standard cell utilization %.1f%% of the %.1f um2 that macros and blockages leave" \
    $level [expr {100.0 * $cell_area / $free}] $free]
}

puts "check_util $level: $failed failed"
exit [expr {$failed > 0}]
