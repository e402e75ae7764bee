source flow/setup.tcl

read_verilog $level_dir/1_synth.v
link_design $level
read_sdc $::env(SDC)

# SCAN FLOPS
source flow/scan_replace.tcl

# CORE SIZE
# The core is sized from the cells after scan replacement so that the routed
# tile ends near 60%. In route-1 the tile was sized for 60% here, placement
# reached 63.3% and the routed tile 69.3% (cell area 4,240 um2 after scan,
# 4,883 routed), so the core is now sized for 54%, which gives about 57%
# placed and 62% routed. Its aspect of 1.55 keeps the long side at about
# 112 um, so four tiles, three channels and the turn column span a die about
# twice as wide as tall around the 84 um SRAM band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.54
set aspect 1.55
set core_area [expr {$cell_area / $utilization}]

# Die width is kept to a multiple of 0.432 um (sites, M1, M3 and M5 tracks) and
# height to a multiple of 2.16 um (rows and M4 tracks), so that every copy in
# the top, rotated or not, keeps its pins and rails on the top's grid.
set margin 1.08
set height_step 2.16
set width_step 0.432
set die_height [expr {ceil((sqrt($core_area / $aspect) + 2 * $margin) / $height_step) * $height_step}]
set die_width [expr {ceil(($core_area / ($die_height - 2 * $margin) + 2 * $margin) / $width_step) * $width_step}]
puts [format "tile: cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS
source flow/pins_vsa_tile.tcl

# CHAIN REGISTERS
# chain_out leaves only 191 ps from clock to pin (the tile constraints), so
# its registers and the inverters behind their QN outputs are fenced against
# the east edge beside their pins. The crossing of the tile then falls on the
# chain_in side, which has 600 ps.
set fence [odb::dbRegion_create $block chain_out]
$fence setRegionType EXCLUSIVE
set core [$block getCoreArea]
odb::dbBox_create $fence [expr {[$core xMax] - round(6.48 * $dbu)}] [$core yMin] [$core xMax] [expr {round(12.96 * $dbu)}]
set chain_cells [odb::dbGroup_create $fence chain_out]
foreach inst [$block getInsts] {
  if {![regexp {^chain_out_(sum\\\[[0-9]+\\\]|valid)_reg$} [$inst getName]]} {
    continue
  }
  $chain_cells addInst $inst
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      $chain_cells addInst [$iterm getInst]
    }
  }
}
puts "floorplan: [llength [$chain_cells getInsts]] chain_out cells fenced"

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $level_dir/2_1_floorplan.odb
