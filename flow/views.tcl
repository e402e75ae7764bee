source flow/setup.tcl
read_db $level_dir/6_final.odb
set views $level_dir/views
set corner $::env(CORNERS)

# TIMING MODEL
# One corner is loaded in each session, because with several loaded the fast
# view takes the slow clock-to-output.
read_sdc constraints/${level}_views.sdc
read_spef $level_dir/6_final.spef
set library $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $library

# The tile's input checks and early clock-to-output arcs are measured again
# below. The top's view keeps write_timing_model's values.
if {$level eq "vsa_tile"} {
  # INPUT CHECKS
  # write_timing_model sets the derates aside and drives every input with an
  # ideal edge, so its setup and hold values hold neither the tile's own OCV
  # nor the slew that the top delivers. They are measured again here with the
  # derates on, once for each input transition, and written as tables on the
  # constrained pin's transition. An input delay of 0 makes each margin the
  # period less the setup slack, or the hold slack negated.
  set transitions {5 20 40 80 160 320 640 1280}
  set period [get_property [get_clocks clk] period]
  set data_inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock clk $data_inputs
  set margins [dict create]
  foreach transition $transitions {
    set_input_transition $transition $data_inputs
    foreach port $data_inputs {
      foreach check {setup hold} side {max min} {
        foreach edge {rise fall} {
          set slack [get_property $port slack_${side}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            set margin none
          } elseif {$check eq "setup"} {
            set margin [expr {$period - $slack}]
          } else {
            set margin [expr {-$slack}]
          }
          dict lappend margins "[get_full_name $port] $check $edge" $margin
        }
      }
    }
  }
  unset_input_delay -clock clk $data_inputs

  # Each scalar constraint of write_timing_model is replaced by the table of its
  # pin, check and edge. A pin whose margins miss a transition keeps its scalar.
  set source [open $library]
  set lines [split [read $source] \n]
  close $source
  set axis [join [lmap transition $transitions { format %.1f $transition }] ", "]
  set written {}
  set tabled 0
  set kept 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      set check ""
    }
    regexp {timing_type : (setup|hold)_rising} $line -> check
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      set values [dict get $margins "$pin $check $edge"]
      if {"none" ni $values} {
        lappend written "$indent${edge}_constraint(input_transition) \{"
        set values [join [lmap value $values { format %.4f $value }] ", "]
        set replace "$indent  values(\"$values\");"
        incr tabled
        continue
      }
      incr kept
    }
    if {[info exists replace] && [regexp {^\s*values\(} $line]} {
      set line $replace
      unset replace
    }
    lappend written $line
    if {[regexp {^\s*nom_voltage} $line]} {
      lappend written "" "  lu_table_template(input_transition) \{" \
        "    variable_1 : constrained_pin_transition;" "    index_1(\"$axis\");" "  \}"
    }
  }
  set target [open $library w]
  puts -nonewline $target [join $written \n]
  close $target
  puts "views: $corner input checks, $tabled constraints as tables of $axis ps, $kept kept as written"

  # EARLY CLOCK-TO-OUTPUT
  # write_timing_model writes each output's clock-to-output arc with the late
  # delay only. The tile's early paths are 2 to 6% shorter even underated,
  # because the kit's pins take the low end of their capacitance ranges there,
  # so the top would read hold on them that much too well. Each arc therefore
  # gets a copy whose tables are lower by the early lead measured here at every
  # load, and the timer takes the later arc for setup and the earlier for hold.
  # OpenSTA merges timing groups that agree in pins, type and conditions, so
  # the copy carries an sdf_cond label of its own. OpenSTA reads Liberty
  # ocv_derate groups but does not apply them.
  set source [open $library]
  set lines [split [read $source] \n]
  close $source
  set loads {}
  set in_arc 0
  foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
      set in_arc 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set in_arc 1
    } elseif {$in_arc && [regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
      lappend loads {*}[split [string map {" " ""} $values] ,]
    }
  }
  set loads [lsort -real -unique $loads]

  unset_timing_derate
  set outputs [all_outputs]
  set_output_delay 0 -clock clk $outputs
  set leads [dict create]
  foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
          continue
        }
        # With an output delay of 0, the setup slack is the period less the
        # late arrival, and the hold slack is the early arrival.
        dict set leads "$name cell_$edge $load" [expr {$period - $late - $early}]
        dict set leads "$name ${edge}_transition $load" \
          [expr {[get_property $port slew_max_$edge] - [get_property $port slew_min_$edge]}]
      }
    }
  }
  unset_output_delay -clock clk $outputs
  set_load 0 $outputs

  set written {}
  set copied 0
  set kept 0
  set fractions {}
  set group {}
  set depth 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      set pin_name $pin
    }
    if {!$depth && ![regexp {^\s*timing\(\) \{} $line]} {
      lappend written $line
      continue
    }
    lappend group $line
    incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
    if {$depth} continue

    lappend written {*}$group
    if {[lsearch -regexp $group {timing_type : rising_edge;}] < 0} {
      set group {}
      continue
    }
    set copy {}
    set complete 1
    foreach member $group {
      if {[regexp {^(\s*)timing_type : rising_edge;} $member -> indent]} {
        lappend copy $member "${indent}sdf_cond : \"early\";"
        continue
      }
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table]} {
        set kind $table
      }
      if {[regexp {^\s*index_1\("([^"]*)"\)} $member -> values]} {
        set index [split [string map {" " ""} $values] ,]
      }
      if {[regexp {^(\s*values\(")([^"]*)("\);)$} $member -> head values tail]} {
        set lowered {}
        foreach load $index value [split [string map {" " ""} $values] ,] {
          set key "$pin_name $kind $load"
          if {![dict exists $leads $key]} {
            set complete 0
            break
          }
          set lead [dict get $leads $key]
          lappend lowered [format %.5f [expr {$value - $lead}]]
          if {$kind in {cell_rise cell_fall}} {
            lappend fractions [expr {$lead / $value}]
          }
        }
        set member "$head[join $lowered ,]$tail"
      }
      lappend copy $member
    }
    if {$complete} {
      lappend written {*}$copy
      incr copied
    } else {
      incr kept
    }
    set group {}
  }
  set target [open $library w]
  puts -nonewline $target [join $written \n]
  close $target
  set fractions [lsort -real $fractions]
  puts [format "views: %s clock-to-output, %d arcs with an early copy, %d without; early lead %.1f%% to %.1f%% of the late delay" \
    $corner $copied $kept [expr {100 * [lindex $fractions 0]}] [expr {100 * [lindex $fractions end]}]]
}

# RELEASED CONSTRAINTS
# The top's SDC counts its port budgets from the mean clock arrival at its
# registers, which only a built tree gives. The released copies state that
# arrival at this corner as a number, so they read no file of the signoff
# command.
if {$level eq "vsa_top"} {
  set ::clock_tree_built 1
  set SIGNOFF_MODE func
  read_sdc constraints/vsa_top.sdc
  set arrivals {}
  foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$reference vertices] 0]
    set times [list [mean_clock_arrival $clock]]
    foreach side {min max} {
      set found [dict filter [::clock_arrival::edges $vertex rise $side] key "$clock * rise"]
      if {[dict size $found] != 1} {
        error "views: no single $side arrival of $clock at [get_full_name $reference]"
      }
      lappend times [sta::time_sta_ui [lindex [dict values $found] 0]]
    }
    dict set arrivals $clock $times
    puts [format "views: %s arrival mean %.1f ps, at %s %.1f early and %.1f late (%s)" \
      $clock {*}[lrange $times 0 0] [get_full_name $reference] {*}[lrange $times 1 2] $corner]
  }
  source flow/release_sdc.tcl
  foreach mode {func shift} {
    release_sdc constraints/vsa_top.sdc $mode $corner $arrivals $views/vsa_top_${mode}_$corner.sdc
  }
}

# ABSTRACT AND LAYOUT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/$level.v
  # The copies get the time of writing, since make judges them by their dates.
  foreach {source view} [list $level_dir/6_final.gds $views/$level.gds $level_dir/6_final.spef $views/$level.spef] {
    file copy -force $source $view
    file mtime $view [clock seconds]
  }
  if {$level eq "vsa_tile"} {
    file copy -force constraints/vsa_tile.sdc $views/vsa_tile.sdc
  }
}

# KEEP-OUT IN THE ABSTRACT
# The abstract blocks every layer that the top uses over the whole die. The
# cluster owns the layers below M6 in the northeast keep-out, so those layers'
# obstructions are cut back to leave it open.
if {$corner eq "ss" && $level eq "vsa_top"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
      set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  if {$keepout eq ""} {
    error "views: no placement blockage at the northeast corner"
  }
  lassign $keepout left bottom right top
  set first_kept [[$tech findLayer M6] getNumber]

  set channel [open $views/$level.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set obstruction 0
  set cut 0
  set layer ""
  set output {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [string trim $line] eq "END"} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set layer_object [$tech findLayer $layer]
      set cut [expr {$layer_object ne "NULL" && [$layer_object getNumber] < $first_kept}]
    }
    if {!$obstruction || !$cut || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend output $line
      continue
    }
    # Up to four pieces of the rectangle around the keep-out.
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
      lappend output $line
      continue
    }
    set pieces [list \
      [list $x0 $y0 $x1 [expr {min($y1, $bottom)}]] \
      [list $x0 [expr {max($y0, $top)}] $x1 $y1] \
      [list $x0 [expr {max($y0, $bottom)}] [expr {min($x1, $left)}] [expr {min($y1, $top)}]] \
      [list [expr {max($x0, $right)}] [expr {max($y0, $bottom)}] $x1 [expr {min($y1, $top)}]]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
    }
  }
  set channel [open $views/$level.lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts [format "views: obstructions below M6 cut back around the keep-out %.3f %.3f %.3f %.3f" {*}$keepout]
}
