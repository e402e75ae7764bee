source flow/setup.tcl
read_db $level_dir/3_place.odb
source flow/rc.tcl
set views $level_dir/views
set corner $::env(CORNERS)

# TIMING MODEL
# The model is written against the clock alone. Port drivers, loads and
# derates belong to the top, which applies its own, so the model carries
# none of the tile's.
create_clock -name clk -period 941 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
write_timing_model -library_name vsa_tile_$corner -cell_name vsa_tile $views/vsa_tile_$corner.lib

# ABSTRACT
# Layers M1 to M6 are blocked over the whole tile, leaving M7 to the top.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vsa_tile.lef
}
