sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set tolerance $::env(FLAT_TOLERANCE)
set started [clock seconds]
file mkdir $out

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "abstract"} {
  read_liberty $::env(FLAT_TILE_VIEW)
}

# NETLISTS
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vsa_top
set tiles [get_cells -filter "ref_name == vsa_tile" *]
if {![llength $tiles]} {
  error "flat_timing: vsa_top holds no vsa_tile instance"
}

# PARASITICS
# The top's SPEF goes first. Reading it replaces the network of each top net,
# and each tile's SPEF then extends those networks through the tile pins.
set spef_top $::env(FLAT_TOP_SPEF)
set spef_tile [expr {$view eq "flat" ? $::env(FLAT_TILE_SPEF) : ""}]
if {$spef_top ne ""} {
  read_spef $spef_top
}
if {$spef_tile ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $spef_tile
  }
}
with_output_to_variable annotation { report_parasitic_annotation }

# BOUNDARY PINS
# In the flat view a tile pin is hierarchical and has no timing node of its
# own. The worst path through an input is the worst slack among the loads of
# the tile's own net behind it. Through an output, it is the worst among the
# loads outside that net, since one top net can also feed other pins of the
# same tile.
proc far_loads {pin} {
  if {![$pin is_hierarchical]} {
    return [list $pin]
  }
  set near [dict create]
  set term [$pin term]
  if {$term ne "NULL" && [$term net] ne "NULL"} {
    set members [[$term net] pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {[$member is_leaf]} {
        dict set near $member [$member is_load]
      }
    }
    $members finish
  }
  if {[get_property $pin direction] eq "input"} {
    return [dict keys [dict filter $near value 1]]
  }
  set loads {}
  if {[$pin net] ne "NULL"} {
    set members [[$pin net] connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {([$member is_leaf] || [$member is_top_level_port]) && [$member is_load] && ![dict exists $near $member]} {
        lappend loads $member
      }
    }
    $members finish
  }
  return $loads
}

# The Liberty view lists the tile's supply pins as plain inputs, so they are
# found by their use in the tile's LEF and never timed.
set supplies {}
set lef [open $::env(FLAT_TILE_LEF)]
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    lappend supplies $pin_name
  }
}
close $lef
if {![llength $supplies]} {
  error "flat_timing: $::env(FLAT_TILE_LEF) names no supply pin"
}

set boundary [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin name] ni $supplies} {
      dict set boundary [get_full_name $pin] [far_loads $pin]
    }
  }
}

# CONSTRAINTS
# Port delays are read as before the clock tree, so that they count from the
# clock edge at the port in both views. The mean register arrival that the SDC
# would take after the tree differs between the views, since the flat view
# counts the tiles' flops and the abstract view only their clock pins.
set SIGNOFF_MODE $mode
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)

set_propagated_clock [all_clocks]
set clock_pins [lmap tile $tiles { string cat [get_full_name $tile] /clk }]

# The comparison needs the top's clock tree. Without it the clk port drives
# every sink through one net, and the tiles' clock pins see its slew.
set root_loads [llength [lsearch -all -inline [lmap pin [get_pins -of_objects [get_nets clk]] { $pin is_load }] 1]]
if {$root_loads > 16} {
  error "flat_timing: the clk port drives $root_loads pins, the top's clock tree is not built"
}

# SLACK THROUGH EACH PIN
# Pin slacks are read with reconvergence pessimism removal off. With it on,
# the timer's required time at a pin takes the credit of a path that shares
# more of the clock tree, so a tile input whose register also captures paths
# from inside the tile read up to 86 ps better than its worst path. The
# credit belongs to the top's tree alone on a boundary path, so both views
# lose the same amount.
set sta_crpr_enabled 0

proc worst_slack_at {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set table [open $out/$view.pins w]
dict for {name loads} $boundary {
  if {$name in $clock_pins} continue
  puts $table [format "%-34s %9s %9s" $name [worst_slack_at $loads max] [worst_slack_at $loads min]]
}
close $table
set sta_crpr_enabled 1

# REPORT
set report [open $out/$view.rpt w]
puts $report "view              $view"
puts $report "corner, mode      $corner, $mode"
puts $report "tile instances    [llength $tiles]"
puts $report "top netlist       $::env(FLAT_TOP_NETLIST)"
if {$view eq "flat"} {
  puts $report "tile netlist      $::env(FLAT_TILE_NETLIST)"
} else {
  puts $report "tile view         $::env(FLAT_TILE_VIEW)"
}
puts $report "top parasitics    [expr {$spef_top eq "" ? "none, ideal wires" : $spef_top}]"
if {$view eq "flat"} {
  puts $report "tile parasitics   [expr {$spef_tile eq "" ? "none, ideal wires" : $spef_tile}]"
}
puts $report [string trim $annotation]
puts $report ""
puts $report [format "setup WNS         %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup TNS         %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "hold WNS          %.1f ps" [sta::worst_slack -min]]
puts $report [format "hold TNS          %.1f ps" [sta::total_negative_slack -min]]
if {$view eq "flat"} {
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/flat.setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/flat.hold.rpt
}

set results {}
proc result {pass text} {
  global results
  lappend results [format "%-4s  %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
}

# ANNOTATION
# A net whose SPEF network misses some of its pins shows a tile SPEF that
# did not join the top's at a tile pin.
if {$spef_top ne "" || $spef_tile ne ""} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: report_parasitic_annotation gave no driver counts"
  }
  result [expr {$partial == 0}] "parasitics of the $view view at $corner in $mode: $partial partially annotated drivers,\
    $unannotated without parasitics (limit 0 partially annotated)"
}

# CLOCK INSERTION
# Through the hierarchy, from the clk port to every flop and SRAM clock pin
# of the top and the tiles. Clock gates pass the clock on and are no sinks.
# Insertion and skew belong to the tree, so the SDC's derates, which are
# margins for slack, are taken off first.
if {$view eq "flat" && $mode eq "func"} {
  unset_timing_derate
  set latest ""
  set earliest ""
  set owners [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    set owner [lindex [split $name /] 0]
    dict lappend owners [expr {[string match u_tile_* $owner] ? $owner : "top"}] $late
  }
  puts $report ""
  puts $report [format "%-10s %7s %9s %9s" sinks count min max]
  dict for {owner values} $owners {
    set values [lsort -real $values]
    puts $report [format "%-10s %7d %9.1f %9.1f" $owner [llength $values] [lindex $values 0] [lindex $values end]]
  }

  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set sinks [tcl::mathop::+ {*}[lmap values [dict values $owners] { llength $values }]]
  result [expr {$insertion <= $::env(FLAT_INSERTION)}] [format "clk insertion through the hierarchy at %s: %.1f ps at %s, %d sinks (limit %s ps)" \
    $corner $insertion [lindex $latest 1] $sinks $::env(FLAT_INSERTION)]
  result [expr {$skew <= $::env(FLAT_SKEW)}] [format "clk skew through the hierarchy at %s: %.1f ps, earliest %.1f ps at %s (limit %s ps)" \
    $corner $skew [lindex $earliest 0] [lindex $earliest 1] $::env(FLAT_SKEW)]
}

# COMPARISON
# Each tile pin's worst slack in the abstract view must lie within the
# tolerance of the flat view's. A pin that has a path in one view and none in
# the other fails too.
if {$view eq "abstract"} {
  set reference [dict create]
  set source [open $::env(FLAT_REFERENCE)]
  foreach line [split [string trim [read $source]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  set source [open $out/$view.pins]
  set compared [dict create]
  foreach line [split [string trim [read $source]] \n] {
    dict set compared [lindex $line 0] [lrange $line 1 end]
  }
  close $source

  set rows {}
  foreach pin [lsort -unique [concat [dict keys $reference] [dict keys $compared]]] {
    foreach check {setup hold} column {0 1} {
      set flat [expr {[dict exists $reference $pin] ? [lindex [dict get $reference $pin] $column] : "missing"}]
      set abstract [expr {[dict exists $compared $pin] ? [lindex [dict get $compared $pin] $column] : "missing"}]
      # The view's power pins are absent from the netlist and have no path.
      if {$flat in {none missing} && $abstract in {none missing}} {
        lappend rows [list $pin $check $flat $abstract -1 - ""]
      } elseif {![string is double -strict $flat] || ![string is double -strict $abstract]} {
        lappend rows [list $pin $check $flat $abstract 1e9 - "path in one view only"]
      } else {
        set difference [expr {$abstract - $flat}]
        set verdict [expr {abs($difference) > $tolerance ? "over $tolerance ps" : ""}]
        lappend rows [list $pin $check $flat $abstract [expr {abs($difference)}] [format %+.1f $difference] $verdict]
      }
    }
  }
  set rows [lsort -real -decreasing -index 4 $rows]

  puts $report ""
  puts $report "reference         $::env(FLAT_REFERENCE)"
  puts $report ""
  puts $report [format "%-34s %-5s %9s %9s %9s  %s" pin check flat abstract diff result]
  foreach row $rows {
    lassign $row pin check flat abstract magnitude difference verdict
    if {$magnitude < 0} continue
    puts $report [format "%-34s %-5s %9s %9s %9s  %s" $pin $check $flat $abstract $difference $verdict]
  }

  foreach check {setup hold} {
    set mine [lsearch -all -inline -exact -index 1 $rows $check]
    set timed [lsearch -all -inline -not -exact -index 4 $mine -1]
    set failed [lsearch -all -inline -not -exact -index 6 $timed ""]
    set scope "vsa_tile view against flat $check at $corner in $mode"
    if {![llength $timed]} {
      result 0 "$scope: no tile pin has a $check path"
      continue
    }
    lassign [lindex $timed 0] pin - flat abstract magnitude difference verdict
    set worst [expr {$magnitude >= 1e9 ? "$pin has a path in one view only" : "worst $difference ps at $pin"}]
    if {[llength $failed]} {
      result 0 [format "%s: %d of %d pins over %s ps, %s (limit %s ps)" $scope [llength $failed] [llength $timed] $tolerance $worst $tolerance]
    } else {
      result 1 [format "%s: %s, %d pins (limit %s ps)" $scope $worst [llength $timed] $tolerance]
    }
  }
}

puts $report ""
foreach line $results {
  puts $report $line
}
puts $report ""
puts $report "run time          [expr {[clock seconds] - $started}] s"
close $report
foreach line $results {
  puts $line
}
