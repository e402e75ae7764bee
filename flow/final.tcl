source flow/setup.tcl
read_db $level_dir/6_1_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $level_dir/6_1_eco.spef
}

# HAND-OFF FILES
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $level_dir/6_final.v
write_sdc -no_timestamp $level_dir/6_final.sdc
file copy -force $level_dir/6_1_eco.spef $level_dir/6_final.spef

# REPORTS
set reports $level_dir/6_final
source flow/report.tcl
report_clock_skew -setup
report_clock_latency
