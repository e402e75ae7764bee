source flow/setup.tcl
read_db $level_dir/6_1_eco.repaired.odb
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTING
# Nets that kept their wires are left alone in the first iterations, so
# the router mainly routes the repair's nets, though each iteration still
# walks the whole die. It can stop on DRT-1231 (a pin without an access
# point) at a net that the repair did not touch. That net loses its wire and
# the router runs again.
set log $::env(ECO_ROUTE_LOG)
for {set attempt 1} {1} {incr attempt} {
  set offset [file size $log]
  if {![catch {detailed_route -output_drc $level_dir/6_1_eco.drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    break
  }
  set stream [open $log]
  seek $stream $offset
  set text [read $stream]
  close $stream
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "eco route: detailed routing stopped: $message"
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "eco route: DRT-1231 at $pin, which has no routed net to take out"
    }
    puts "eco route: DRT-1231 at $pin, net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}
check_antennas -report_file $level_dir/6_1_eco.antenna.rpt

# FILLERS
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# CHECKPOINT
write_db $level_dir/6_1_eco.odb
