set_thread_count $::env(THREADS)
suppress_message STA 1212
read_db $::env(FLAT_DATABASE)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted with the flow's rules. Before routing, wires
# are estimated from placement as the flow does.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
} else {
  foreach lib $::env(LIB_SS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/rc.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}

# NETLIST
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(FLAT_NETLIST)
puts "flat_spef: [$block getName] [expr {$routed ? "extracted" : "estimated from placement"}], [llength [$block getInsts]] instances"
