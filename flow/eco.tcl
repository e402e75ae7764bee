source flow/setup.tcl
read_db $level_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and this one reads only its SPEF.
proc extract {database spef} {
  set ::env(DATABASE) $database
  set ::env(SPEF) $spef
  exec openroad -no_init -exit flow/extract.tcl > $spef.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract $level_dir/5_2_route.odb $level_dir/5_2_route.spef

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "eco: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# REPAIR
# Repair on the routed database stops in this OpenROAD build: with
# incremental global routing on RSZ-0074 (kept routes miss a pin), and
# without it on a crash in grt::GlobalRouter::addDirtyNet at the first resize.
# Until that is solved this stage only extracts and reports, and the misses
# stay listed.

# CHECKPOINT
write_db $level_dir/6_1_eco.odb
file copy -force $level_dir/5_2_route.spef $level_dir/6_1_eco.spef
