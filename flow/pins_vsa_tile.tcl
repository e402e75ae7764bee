set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pin_size {0.240 0.024}

# CHAIN PINS
# Chain pins sit low on the west and east edges, at the same heights and on
# M4, so that a straight wire joins neighbours in a row and the turn from the
# north row meets the south row next to the band. M4 tracks start at 0.012 um
# with a pitch of 0.048 um, and the pins are three tracks apart.
set chain_bits chain_in_valid
for {set bit 0} {$bit < [llength [get_ports chain_in_sum*]]} {incr bit} {
  lappend chain_bits "chain_in_sum\[$bit\]"
}
set y [expr {42 * 0.048 + 0.012}]
foreach west $chain_bits {
  set east [string map {chain_in chain_out} $west]
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
  set y [expr {$y + 3 * 0.048}]
}

# SCAN PINS
# Scan chain i runs west to east through band i of the core, counted from the
# south, so its pins sit at the middle of that band.
for {set chain 0} {$chain < 8} {incr chain} {
  set y [expr {round(($die_height * ($chain + 0.5) / 8.0 - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
}

# SOUTH EDGE
# The clock enters at the middle of the south edge, which faces the band in both rows.
set clock_x [expr {round(($die_width / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {rst_n scan_en opnd_* pv_* norm_* out_*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
