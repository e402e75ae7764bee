read_db $::env(DATABASE)

# Move the key positions RAM 1.08 um east, which widens its pin channel to the
# selections RAM beyond 10 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match *u_keypos* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(1.08 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(OUTPUT)
