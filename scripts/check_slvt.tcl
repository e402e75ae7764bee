set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  SLVT share: no database given (openroad -db FILE)"
  exit 1
}
set level [$block getName]
set limit_pct 35.0

# CELL COUNT
# Fill, taps and decaps carry no logic and are left out of both counts, which
# is the stricter reading. ASAP7 names its SLVT cells with the suffix _SL.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL  $level SLVT share: no cells in the database (limit $limit_pct%)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set pass [expr {$share <= $limit_pct}]
puts [format "%-4s  %s SLVT share: %.1f%%, %d of %d cells (limit %.0f%%)" [expr {$pass ? "PASS" : "FAIL"}] \
  $level $share $slvt $cells $limit_pct]
exit [expr {!$pass}]
