source flow/setup.tcl
read_db $level_dir/6_final.odb
set views $level_dir/views
set corner $::env(CORNERS)

# TIMING MODEL
# One corner is loaded in each session, because with several loaded the fast
# view takes the slow clock-to-output.
read_sdc constraints/vsa_tile_views.sdc
read_spef $level_dir/6_final.spef
set library $views/vsa_tile_$corner.lib
write_timing_model -library_name vsa_tile_$corner -cell_name vsa_tile $library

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

# ABSTRACT AND LAYOUT
# Layers M1 to M6 are blocked over the whole tile, leaving M7 to the top.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vsa_tile.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/vsa_tile.v
  file copy -force $level_dir/6_final.gds $views/vsa_tile.gds
  file copy -force $level_dir/6_final.spef $views/vsa_tile.spef
  file copy -force constraints/vsa_tile.sdc $views/vsa_tile.sdc
}
