set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc macro_span {patterns} {
  set low {}
  set high {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend low [$box xMin]
        lappend high [$box xMax]
      }
    }
  }
  return [list [expr {double([tcl::mathfunc::min {*}$low]) / $::dbu}] [expr {double([tcl::mathfunc::max {*}$high]) / $::dbu}]]
}

# WEST EDGE
# Clocks, resets, APB and scan enter beside the band, with clk at its middle
# where the trunk along the band starts.
foreach inst [$block getInsts] {
  if {[string match fakeram7_256x256 [[$inst getMaster] getName]]} {
    set band_low [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set band_high [expr {double([[$inst getBBox] yMax]) / $dbu}]
    break
  }
}
set clock_y [expr {round((($band_low + $band_high) / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.240 0.024} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {rst_n pclk presetn apb_* scan_*}] -region left:$band_low-$band_high

# SOUTH EDGE
# Read return bits of bank b enter below the middle of the bank's K and V
# buffers, in a span of their own as wide as the pins need at their
# spacing, and never west of the south tile row: a return pin in the west
# column sends its net up the column and east across tile 7's north-west
# corner to the bank's registers, and there the global router overflowed
# into the tile's outline (route-21's first pass: 22 gcells, on 52 return
# nets among 230 that cross the column there). Banks are taken west to
# east, and a span that would start west of the row's edge or overlap the
# span before it moves east.
set row_low 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile" && [$inst getOrient] eq "R180"} {
    set row_low [expr {min($row_low, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set m7_pitch [expr {double([[[ord::get_db_tech] findLayer M7] getPitch]) / $dbu}]
set span_width [expr {256 * 5 * $m7_pitch + 1.0}]
set banks {}
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [macro_span [list *u_kbuf_$bank* *u_vbuf_$bank*]] low high
  lappend banks [list $bank [expr {($low + $high) / 2.0}]]
}
set next [expr {$row_low + 0.5}]
foreach entry [lsort -real -index 1 $banks] {
  lassign $entry bank middle
  set low [expr {max($middle - $span_width / 2.0, $next)}]
  set high [expr {$low + $span_width}]
  set next $high
  set bits {}
  for {set bit [expr {256 * $bank}]} {$bit < 256 * ($bank + 1)} {incr bit} {
    lappend bits [get_ports "rret_data\[$bit\]"]
  }
  puts [format "pins: return bits of bank %d at x %.2f to %.2f um" $bank $low $high]
  set_io_pin_constraint -pin_names $bits -region bottom:$low-$high
}

# The request and return handshakes enter around the foot of the gap between
# south-row tiles nearest the middle of the band.
lassign [macro_span {*u_qrow* *u_keypos*}] low high
set middle [expr {($low + $high) / 2.0}]
set south_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile" && [$inst getOrient] eq "R180"} {
    set box [$inst getBBox]
    lappend south_tiles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set south_tiles [lsort -real -index 0 $south_tiles]
set return_gap {}
for {set index 1} {$index < [llength $south_tiles]} {incr index} {
  set gap [list [lindex $south_tiles [expr {$index - 1}] 1] [lindex $south_tiles $index 0]]
  set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $middle)}]
  if {$return_gap eq "" || $distance < $best} {
    set return_gap $gap
    set best $distance
  }
}
lassign $return_gap gap_low gap_high
set_io_pin_constraint -pin_names [get_ports {rret_valid rret_ready greq_*}] \
  -region bottom:[expr {$gap_low - 10.0}]-[expr {$gap_high + 10.0}]

# NORTH EDGE
# Results leave across the north edge above the result assembly, which
# stands in the west column beside the north row (see the floorplan). At five
# M7 tracks apart their 259 pins take 83 um, so they get the first 100 um.
set_io_pin_constraint -pin_names [get_ports res_*] -region top:0-100

# Pins stand at least five tracks apart, so that the return bits spread over
# their bank's width: at two tracks the 256 bits of a bank sat in 33 um and
# crowded the M7 tracks above them across the south row.
place_pins -hor_layers M4 -ver_layers M7 -min_distance 5 -min_distance_in_tracks
