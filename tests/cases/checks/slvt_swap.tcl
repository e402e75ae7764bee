read_db $::env(DATABASE)

# Swap two cells in five to their SLVT versions, as a timing repair that was
# let loose on the SLVT library would.
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [incr count] % 5 < 2} {
    $inst swapMaster $slvt
  }
}

write_db $::env(OUTPUT)
