read_db $::env(DATABASE)

# Move one buffer into the northeast corner, and run its output net on M3 and
# M4 and a VDD strap on M2 through the keep-out.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {[$die xMax] - round(15 * $dbu)}]
set y [expr {[$die yMax] - round(15 * $dbu)}]

foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    set buffer $inst
    break
  }
}
$buffer setPlacementStatus PLACED
$buffer setLocation $x $y

set net [[$buffer findITerm Y] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - round(20 * $dbu)}]
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [expr {$x + round(5 * $dbu)}] $y
$encoder end

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M2] [expr {$x - round(10 * $dbu)}] $y [$die xMax] [expr {$y + 36}] STRIPE

write_db $::env(OUTPUT)
