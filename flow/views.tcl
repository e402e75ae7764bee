source flow/setup.tcl
read_db $level_dir/6_final.odb
set views $level_dir/views
set corner $::env(CORNERS)

# TIMING MODEL
# One corner is loaded in each session, because with several loaded the fast
# view takes the slow clock-to-output.
read_sdc constraints/vsa_tile_views.sdc
read_spef $level_dir/6_final.spef
write_timing_model -library_name vsa_tile_$corner -cell_name vsa_tile $views/vsa_tile_$corner.lib

# ABSTRACT AND LAYOUT
# Layers M1 to M6 are blocked over the whole tile, leaving M7 to the top.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vsa_tile.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/vsa_tile.v
  file copy -force $level_dir/6_final.gds $views/vsa_tile.gds
  file copy -force $level_dir/6_final.spef $views/vsa_tile.spef
  file copy -force constraints/vsa_tile.sdc $views/vsa_tile.sdc
}
