# The SDC runs in a child interpreter whose SDC commands only record their
# words. A port delay that counts from the mean clock arrival becomes a delay
# against the ideal edge. The timer reads that arrival at the register nearest
# the mean, late for a maximum delay and early for a minimum, so those two
# figures of this layout and corner are added for inputs and taken off for
# outputs. Arrivals are given as {clock {mean early late}} in ps.
proc release_sdc {sdc mode corner arrivals file} {
  set child [interp create]
  $child eval [list set ::SIGNOFF_MODE $mode]
  $child eval [list set ::clock_tree_built 1]
  $child eval [list array set ::arrival $arrivals]
  $child eval {
    set ::lines {}
    set ::clocks {}
    set ::kinds {port clock lib_cell all registers}

    # COLLECTIONS
    # An object is a pair {kind pattern}. Nested lists, as lappend makes
    # them, are flattened like the timer does.
    proc get_ports {patterns} { lmap pattern $patterns { list port $pattern } }
    proc get_clocks {patterns} { lmap pattern $patterns { list clock $pattern } }
    proc get_lib_cells {patterns} { lmap pattern $patterns { list lib_cell $pattern } }
    proc all_clocks {} { lmap name $::clocks { list clock $name } }
    proc all_inputs {} { list {all inputs} }
    proc all_outputs {} { list {all outputs} }
    # The registers of a clock, for the crossings' bounds; no other option of
    # the command is written out.
    proc all_registers {args} {
      if {[llength $args] != 2 || [lindex $args 0] ne "-clock"} {
        error "released SDC: all_registers only with -clock, not '$args'"
      }
      set value [lindex $args 1]
      if {[is_objects $value]} {
        set names [lmap object [objects $value] {
          if {[lindex $object 0] ne "clock"} {
            error "released SDC: all_registers -clock with a [lindex $object 0]"
          }
          lindex $object 1
        }]
      } else {
        set names $value
      }
      lmap name $names { list registers $name }
    }

    proc objects {value} {
      if {[llength $value] == 2 && [lindex $value 0] in $::kinds} {
        return [list $value]
      }
      if {[llength $value] == 0 || ([llength $value] == 1 && [lindex $value 0] eq $value)} {
        error "not an object list: '$value'"
      }
      set found {}
      foreach item $value {
        lappend found {*}[objects $item]
      }
      return $found
    }

    proc is_objects {value} {
      expr {![catch {objects $value}]}
    }

    proc format_objects {value} {
      set groups [dict create]
      foreach object [objects $value] {
        dict lappend groups [lindex $object 0] [lindex $object 1]
      }
      if {[dict size $groups] != 1} {
        error "mixed object kinds in '$value'"
      }
      dict for {kind patterns} $groups {
        switch $kind {
          all { return "\[all_[lindex $patterns 0]\]" }
          registers { return "\[all_registers -clock \[get_clocks {[join $patterns]}\]\]" }
          default { return "\[get_${kind}s {[join $patterns]}\]" }
        }
      }
    }

    proc format_args {words} {
      lmap word $words {
        if {[string match -* $word] || ![is_objects $word]} {
          set word
        } else {
          format_objects $word
        }
      }
    }

    # COMMANDS
    proc record {command words} {
      lappend ::lines [join [concat $command [format_args $words]]]
    }

    foreach command {set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
                     set_driving_cell set_load set_max_delay set_min_delay set_false_path
                     set_multicycle_path set_disable_timing set_max_transition set_max_fanout} {
      proc $command {args} "record $command \$args"
    }

    proc create_clock {args} {
      set index [lsearch -exact $args -name]
      if {$index < 0} {
        error "create_clock without -name"
      }
      lappend ::clocks [lindex $args [expr {$index + 1}]]
      record create_clock $args
    }

    # Delays that name the mean arrival of a clock as their reference.
    proc port_delay {command sign words} {
      set reference [lsearch -exact $words -reference_pin]
      if {$reference < 0} {
        record $command $words
        return
      }
      set mean [lindex $words [expr {$reference + 1}]]
      if {[lindex $mean 0] ne "mean_arrival"} {
        error "$command: a reference pin other than the mean clock arrival"
      }
      set clock [lindex $mean 1]
      lassign $::arrival($clock) average early late
      if {"-max" in $words} {
        set side late
        set latency $late
      } elseif {"-min" in $words} {
        set side early
        set latency $early
      } else {
        error "$command: neither -max nor -min in '$words'"
      }
      set words [lreplace $words $reference [expr {$reference + 1}]]
      set found 0
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
          incr index
        } elseif {[string is double -strict $word]} {
          set budget $word
          set delay [format %.1f [expr {$word + $sign * $latency}]]
          if {$delay == 0} {
            set delay 0.0
          }
          set words [lreplace $words $index $index $delay]
          set found 1
          break
        }
      }
      if {!$found} {
        error "$command: no delay value in '$words'"
      }
      lappend ::lines [format "# %s ps from the %s %s arrival of %.1f ps" $budget $side $clock $latency]
      record $command $words
    }
    proc set_input_delay {args} { port_delay set_input_delay 1 $args }
    proc set_output_delay {args} { port_delay set_output_delay -1 $args }

    # MEAN ARRIVAL
    # The signoff command's own at_mean_arrival gives way to this layout's figures.
    proc at_mean_arrival {clock} {
      if {![info exists ::arrival($clock)]} {
        error "no mean arrival given for $clock"
      }
      list -clock $clock -reference_pin [list mean_arrival $clock]
    }
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "released SDC: cannot source $file"
      }
    }
  }

  set channel [open $sdc]
  set text [read $channel]
  close $channel
  $child eval $text
  set lines [$child eval {set ::lines}]
  set clocks [$child eval {set ::clocks}]
  interp delete $child

  set channel [open $file w]
  puts $channel "# Generated by flow/release_sdc.tcl from $sdc, mode $mode, corner $corner."
  puts $channel "# Times in ps, loads in fF. Clock arrivals at the registers of this layout:"
  foreach clock $clocks {
    lassign [dict get $arrivals $clock] average early late
    puts $channel [format "#   %s mean %.1f ps, at the register nearest the mean %.1f ps early and %.1f ps late" \
      $clock $average $early $late]
  }
  puts $channel ""
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
