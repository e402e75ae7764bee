read_db $::env(DATABASE)

# Move the north tile row 6.48 um north, which widens its gap to the band
# from 4.32 um beyond 10 um. The rows under the old tile positions were cut,
# so the gap holds no rows and stays a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile" && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + round(6.48 * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(OUTPUT)
