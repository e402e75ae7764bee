# Prints the [power] sources of the top for signoff/vsa_top.toml: one feed
# point where each M7 strap crosses an assumed M8 strap of the cluster, whose
# straps run every 40 um from 20 um above the die's lower edge.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 40.0
set first 20.0

foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$box yMin]) / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      for {set y $first} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
        if {$y >= $bottom && $y <= $top} {
          lappend points [list $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M7 strap of $net_name"
  }
  puts "sources.$net_name = \["
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    puts [format {  ["M7", %.3f, %.3f],} {*}$point]
  }
  puts "\]"
}
