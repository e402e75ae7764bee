source flow/setup.tcl
read_db $level_dir/2_2_pdn.odb
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# SPREAD WITHOUT PINS
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level. Each load
# gets its own once the loads are spread, so that no constant is wired
# across the die.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# SCAN CHAINS
set scan_groups $::env(SCAN_GROUPS)
source flow/scan_stitch.tcl

# PINS
source flow/pins_$level.tcl

# TIMING-DRIVEN PLACEMENT
# With the default net weights of up to 1.9 the timing-driven placement of
# the tile diverged (GPL-0307) once the chain and clock-gate budgets were
# tightened; a cap of 1.5 converged.
global_placement -timing_driven -routability_driven -density $density \
  -timing_driven_net_weight_max 1.5

write_db $level_dir/3_1_place_global.odb
