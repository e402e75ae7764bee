source flow/setup.tcl
read_db $level_dir/3_place.odb
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on one macro tree with the tiles, which clocks
# them well before the flops that feed them. Their clock pins are taken off
# the root here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the nearest leaf net that drives ungated flops of clk.
proc clock_source {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

if {[llength $sram_clocks] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [clock_source $net] ne "clk"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  puts "sram clocks: [expr {[llength $sram_clocks] / 2}] pins, [llength $leaves] leaf buffers"

  foreach {iterm net} $sram_clocks {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect [[$best findITerm Y] getNet]
    puts "[[$iterm getInst] getName] on [$best getName] at [expr {$best_distance / 1000.0}] um"
  }
}

# LEAF BALANCE
# The builder balances gated against free branches coarsely, and some leaf
# nets reach their flops 20 to 40 ps before the mean. Port budgets count from
# the mean, so such a leaf gets a buffer between its driver and its flops,
# sized to the delay that is missing. The chain adder's capture registers aim
# 10 ps past the mean, since the hop budget counts from the mean and port
# registers may stand up to 30 ps from it.
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

proc leaf_pins {} {
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if {[string match SDF* [$master name]]} {
      dict lappend leaves [sta::sta_to_db_net [$pin net]] $pin
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# insert_buffer crashes on these nets, so the buffer is made in the database.
proc delay_leaf {net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
  set leaf [odb::dbNet_create $block "${name}_clk"]
  $leaf setSigType CLOCK
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set delay_masters {}
foreach name {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
              BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
              BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
  lappend delay_masters [[ord::get_db] findMaster $name]
}

set delayed 0
for {set round 0} {$round < 2} {incr round} {
  set leaves [leaf_pins]
  set all_pins [concat {*}[dict values $leaves]]
  set all_mean [mean_arrival $all_pins]
  set early {}
  dict for {net pins} $leaves {
    set target $all_mean
    foreach iterm [$net getITerms] {
      if {[string match chain_out_sum* [[$iterm getInst] getName]]} {
        set target [expr {$all_mean + 10}]
      }
    }
    if {[mean_arrival $pins] < $target - 6} {
      lappend early [delay_leaf $net leaf_delay_[incr delayed]] $pins $target
    }
  }
  estimate_parasitics -placement

  # Each buffer takes the size whose leaf mean comes nearest its target.
  foreach {buffer pins target} $early {
    set best ""
    foreach master $delay_masters {
      $buffer swapMaster $master
      set error [expr {abs([mean_arrival $pins] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $buffer swapMaster $best
  }
  puts "leaf balance: mean [format %.1f $all_mean] ps, [llength $all_pins] flops, [expr {[llength $early] / 3}] early leaves"
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}

# TIMING REPAIR
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Hold is not repaired at the top yet. With the tree as built, the SRAM clock
# pins arrive about 100 ps after their data registers and the branches spread
# over 150 ps, so repair took 18,000 buffers and cost 300 ps of setup. The
# misses stay open until the tree is rebuilt.
detailed_placement -max_displacement {1000 200}
check_placement

# CHECKPOINT
global_connect
estimate_parasitics -placement
write_db $level_dir/4_cts.odb
write_def $level_dir/4_cts.def
set reports $level_dir/4_cts
source flow/report.tcl
report_clock_skew -setup
report_clock_latency -include_internal_latency
