# M3 PADS OF THE RAIL VIA STACKS
# Where an M5 strap crosses an M2 rail, pdngen stacks vias from M2 to M5, and
# the stack's M3 pad is as wide as the strap and 34 nm tall, so its west and
# east edges are 34 nm long. The kit's design rule manual (M1-M3 rules, which
# hold for M3 too) asks 25 nm between an edge of at most 36 nm and a longer
# one (M3.S.2), while the technology LEF gives the router 18 nm, and the
# router runs M3 wires 21 nm beside these pads (1,015 such gaps in the tile
# built from commit 024bd38, measured by scripts/check_gaps.py). Each such pad
# gets an M3 rectangle of the same width and 38 nm tall over it, so that its
# west and east edges are longer than 36 nm and 18 nm suffice (M3.S.1). The
# tile built with these pads (11,130 of them) has no M3 or M2 gap under the
# manual's rules. Run after pdngen.
proc stretch_rail_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m3 [$tech findLayer M3]
  set short [expr {round(0.036 * $dbu)}]
  set length [expr {round(0.038 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set done {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m3} {
            continue
          }
          set x1 [expr {$x + [$box xMin]}]
          set x2 [expr {$x + [$box xMax]}]
          set y1 [expr {$y + [$box yMin]}]
          set y2 [expr {$y + [$box yMax]}]
          if {$y2 - $y1 > $short || [dict exists $done "$x1 $x2 $y1 $y2"]} {
            continue
          }
          dict set done "$x1 $x2 $y1 $y2" 1
          set middle [expr {($y1 + $y2) / 2}]
          set y1 [expr {$middle - $length / 2}]
          odb::dbSBox_create $swire $m3 $x1 $y1 $x2 [expr {$y1 + $length}] STRIPE
          incr count
        }
      }
    }
  }
  puts "pdn: $count M3 pads of the rail via stacks stretched to [expr {$length * 1000.0 / $dbu}] nm"
  return $count
}
stretch_rail_pads
