read_db $::env(DATABASE)

# Reroute the leaf clock net with the most flops through a detour of about
# 200 um on M2 before it reaches them. No cell or connection changes, so only
# the routed parasitics show the delay, which is far more than the skew limit.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M2]
set micron [$block getDbUnitsPerMicron]
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops [llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK]]
  if {$flops > $most} {
    set most $flops
    set leaf $inst
  }
}
set driver [$leaf findITerm Y]
set net [$driver getNet]
lassign [$driver getAvgXY] found x y

# Two runs across the tile and back at the driver's height.
set die [$block getDieArea]
set west [expr {[$die xMin] + $micron}]
set east [expr {[$die xMax] - $micron}]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addITerm $driver
$encoder addPoint $east $y
$encoder addPoint $west $y
$encoder addPoint $west [expr {$y + $micron}]
$encoder addPoint $east [expr {$y + $micron}]
set end [$encoder addPoint $x [expr {$y + $micron}]]
foreach iterm [$net getITerms] {
  if {$iterm eq $driver} {
    continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  $encoder newPath $end ROUTED
  $encoder addPoint $load_x [expr {$y + $micron}]
  $encoder addPoint $load_x $load_y
  $encoder addITerm $iterm
}
$encoder end
$net setWireOrdered 1
puts "clock_wire_detour: [$net getName], [llength [$net getITerms]] pins, $most flops"

write_db $::env(OUTPUT)
