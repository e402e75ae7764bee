set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  clocks: no database given (openroad -db FILE)"
  exit 1
}
set level [$block getName]
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set failed 0

proc item {name pass figure limit} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s  %s: %s (limit %s)" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc cannot {name reason} {
  item $name 0 $reason "measurable"
  puts "check_clocks $::level $::corner: cannot measure"
  exit 1
}

# LIMITS
# The tile's own tree, and at the top the tree through the hierarchy down to
# the tiles' flops. Port registers of each clock sit near their mean arrival.
set limits [dict create \
  vsa_tile {insertion 350 skew 80 clocks clk} \
  vsa_top {insertion 595 skew 100 clocks {clk pclk}}]
if {![dict exists $limits $level]} {
  cannot "$level clocks" "no clock limits for $level"
}

# TIMING VIEWS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
set libraries $::env(LIB_[string toupper $corner])
foreach library $libraries {
  if {![file exists $library]} {
    cannot "$level clocks at $corner" "no Liberty file $library"
  }
}
foreach library $libraries {
  read_liberty -corner $corner $library
}

# The tile's SDC drives clk from a BUFx2, so its insertion here includes that
# cell's delay, which the top's tree replaces. Its timing views leave it out.
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Insertion and skew belong to the tree, so the derates of the SDC, which are
# margins for slack, are taken off.
unset_timing_derate

# PARASITICS
# A clock tree that is only partly routed cannot be measured either way.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    incr unrouted
  }
}
if {$routed > 0 && $unrouted > 0} {
  cannot "$level clk tree" "$routed clock nets are routed and $unrouted are not"
}
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The extraction stays in the database until it goes through a SPEF, and
  # without one every net times as ideal wire.
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
  file delete $::env(SPEF)
  puts "note  $level $corner: parasitics extracted from the routed nets"
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
  puts "note  $level $corner: parasitics estimated from placement"
}

# Every driver in the clk network must have parasitics. The floating outputs
# of the clock stage's dummy loads have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  cannot "$level parasitics" "report_parasitic_annotation gave no driver counts"
}
set unannotated [dict create]
foreach name [split [string trim $annotation] \n] {
  if {![string match Found* $name]} {
    dict set unannotated [string trim $name] 1
  }
}
set bare {}
set clock_drivers 0
foreach pin [get_fanout -flat -from [get_ports clk]] {
  if {[$pin is_driver] && [$pin net] ne "NULL"} {
    incr clock_drivers
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {$clock_drivers == 0 || [llength $bare] > 0} {
  cannot "$level clock parasitics" "[llength $bare] of $clock_drivers drivers in the clock network have none, first [lindex $bare 0]"
}
puts "note  $level $corner: parasitics on all $clock_drivers drivers of the clk network"

# TREE
# Without a built tree the clock port drives the flops itself.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  cannot "$level clk tree" "no clk port"
}
set root_loads [llength [[$clock_port getNet] getITerms]]
if {$root_loads > 16} {
  cannot "$level clk tree" "the clk port drives $root_loads pins, no clock tree is built"
}

# INTERNAL LATENCY OF THE TILE
# The tile's timing model gives the latency from its clk pin to its flops as
# max_clock_tree_path and min_clock_tree_path arcs, here taken in ps.
proc tree_path {library type} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    return ""
  }
  foreach group [lrange [split [string map {timing() \x01} $text] \x01] 1 end] {
    if {[regexp "timing_type\\s*:\\s*$type\\s*;" $group] &&
        [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $group -> value]} {
      return [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
    }
  }
  return ""
}

set inner_max 0.0
set inner_min 0.0
if {$level eq "vsa_top"} {
  set tile_library [lsearch -inline -glob $libraries *vsa_tile*]
  if {$tile_library eq ""} {
    cannot "vsa_tile internal latency" "no vsa_tile Liberty among LIB_[string toupper $corner]"
  }
  set inner_max [tree_path $tile_library max_clock_tree_path]
  set inner_min [tree_path $tile_library min_clock_tree_path]
  if {$inner_max eq "" || $inner_min eq ""} {
    cannot "vsa_tile internal latency" "$tile_library has no clock tree path arcs"
  }
  puts [format "note  vsa_tile internal latency %.1f to %.1f ps from %s" $inner_min $inner_max [file tail $tile_library]]
}

# SINKS
# Clock gates pass the clock on and are not sinks. A tile stands for its flops,
# at its pin's arrival plus its internal latency, here and among the port
# registers.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    lappend found $pin [$master getName]
  }
  return $found
}

proc arrival {pin master which} {
  set value [get_property $pin arrival_${which}_rise]
  if {$value eq "" || $value eq "NULL"} {
    error "no arrival at [get_full_name $pin]"
  }
  if {$master eq "vsa_tile"} {
    set value [expr {$value + [set ::inner_$which]}]
  }
  return $value
}

set level_limits [dict get $limits $level]
set clk_sinks [sinks clk]
if {[llength $clk_sinks] == 0} {
  cannot "$level clk sinks" "no register is clocked by clk"
}

set latest ""
set earliest ""
set tile_pins {}
set own_sinks {}
foreach {pin master} $clk_sinks {
  set late [arrival $pin $master max]
  set early [arrival $pin $master min]
  if {$master eq "vsa_tile"} {
    lappend tile_pins [get_property $pin arrival_max_rise]
  } else {
    lappend own_sinks $late
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
}

set scope [expr {$level eq "vsa_top" ? "through the hierarchy" : "in the tile"}]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
item "clk insertion $scope at $corner" [expr {$insertion <= [dict get $level_limits insertion]}] \
  [format "%.1f ps at %s, %d sinks" $insertion [lindex $latest 1] [expr {[llength $clk_sinks] / 2}]] \
  "[dict get $level_limits insertion] ps"
item "clk skew $scope at $corner" [expr {$skew <= [dict get $level_limits skew]}] \
  [format "%.1f ps, earliest %.1f ps at %s" $skew [lindex $earliest 0] [lindex $earliest 1]] \
  "[dict get $level_limits skew] ps"

if {[llength $tile_pins] > 0} {
  set own_arrivals [lsort -real $own_sinks]
  puts [format "note  clk at the top's own %d sinks %.1f to %.1f ps" [llength $own_arrivals] \
    [lindex $own_arrivals 0] [lindex $own_arrivals end]]
  set tile_arrivals [lsort -real $tile_pins]
  puts [format "note  clk at the tile pins %.1f to %.1f ps" [lindex $tile_arrivals 0] [lindex $tile_arrivals end]]
}

puts "check_clocks $level $corner: $failed failed"
exit [expr {$failed > 0}]
