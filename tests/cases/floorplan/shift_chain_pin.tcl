read_db $::env(DATABASE)

# Move chain_out_sum[0] one M4 track up, so it no longer faces chain_in_sum[0].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [$block findBTerm {chain_out_sum[0]}]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 0.048}]
place_pin -pin_name {chain_out_sum[0]} -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary

write_db $::env(OUTPUT)
