source flow/setup.tcl
read_db $level_dir/6_1_eco.repaired.odb
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# NETS OF EARLIER ATTEMPTS
# A pin on which an earlier attempt stopped with DRT-1231 loses its net's
# wire before the router starts. Where the pin is a macro's, every signal
# net on that macro loses its wire: in route-20 the attempts stopped on
# u_colsum.u_macro/rd_out[100], then [101], then [102], one neighbour
# after the other, each after 15 to 30 minutes.
foreach pin $::env(ECO_ROUTE_PINS) {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco route: DRT-1231 at $pin, which the database does not hold"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "eco route: DRT-1231 at $pin, which is on no net"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set taken 0
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    puts "eco route: DRT-1231 at $pin, $taken signal nets of [$inst getName] are routed again"
    continue
  }
  if {[[$iterm getNet] getWire] eq "NULL"} {
    error "eco route: DRT-1231 at $pin, which has no routed net to take out"
  }
  puts "eco route: DRT-1231 at $pin, net [[$iterm getNet] getName] is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

# DETAILED ROUTING
# Nets that kept their wires are left alone in the first iterations, so
# the router mainly routes the repair's nets, though each iteration still
# walks the whole die. It can stop on DRT-1231 (a pin without an access
# point) at a net that the repair did not touch. The stage then starts a
# new session from the repaired database: in route-18 a second
# detailed_route in the same session, over the first attempt's two
# iterations, stalled at 740 markers.
detailed_route -output_drc $level_dir/6_1_eco.drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $level_dir/6_1_eco.antenna.rpt

# FILLERS
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# CHECKPOINT
write_db $level_dir/6_1_eco.odb
