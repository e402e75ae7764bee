if {![info exists reports]} {
  set reports $level_dir/3_place
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports.endpoints.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers -data_pins] -group_path_count 10 -sort_by_slack -digits 1 > $reports.internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

# CELL COUNTS
set counts [dict create cells 0 flops 0 slvt 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILLER* $name]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }

  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|INV)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# SUMMARY
set summary [open $reports.summary w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %.1f" "setup wns (ps)" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f" "setup tns (ps)" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %d" "failing endpoints" [sta::endpoint_violation_count max]]
puts $summary [format "%-24s %d" cells [dict get $counts cells]]
puts $summary [format "%-24s %d" flops [dict get $counts flops]]
puts $summary [format "%-24s %d" "buffers and inverters" [dict get $counts buffers]]
puts $summary [format "%-24s %.1f" "slvt (%)" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-24s %d" macros [dict get $counts macros]]
puts $summary [format "%-24s %.1f" "cell area (um2)" $cell_area]
puts $summary [format "%-24s %.1f" "core area (um2)" $core_area]
puts $summary [format "%-24s %.1f" "utilization (%)" [expr {100.0 * $used_area / $core_area}]]
close $summary

report_design_area
report_wns
report_tns
