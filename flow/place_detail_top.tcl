source flow/setup.tcl
read_db $level_dir/3_1_place_global.odb
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Output ports drive the top's wire and 8 fF from their own buffer, so they
# get a stronger cell than the inputs.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# RETURN PORT LOADS
# The return bits' pins lie on the south edge, most of them under a tile of
# the south row, whose edge strip holds no rows. buffer_ports puts a port's
# buffer on its pin, and the legalizer then takes the nearest free row, which
# for many pins under tile 7 is the west column's south-west corner (commit
# 024bd38: 59 of the 345 return ports under tile 7 had their load west of the
# tile, 75 um from the pin for rret_data[145]). Those nets then ran west
# under the tile and up beside its west edge, where the global router
# overflowed into the tile's outline and the detailed router left shorts and
# spacing faults against the tile (route-15 to route-20). After the first
# legalization, each load of an input port whose pin lies under a south-row
# tile and which stands beside that tile is moved into the band's south
# strip straight above its pin, so that its net crosses the tile on M7
# without a jog, and the repairs of this stage leave those nets alone (the
# repair would buffer them again at the pin, and the legalizer would take the
# repeater back to the corner). Loads are moved only where the legalizer put
# them beside the tile: moving every load (commit 6951743) made each return
# path short and straight, and on the final global routes the return port
# registers then missed hold on 3,817 endpoints (route-21), which the
# global-route stage's hold repair could not work through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R180" && [[$inst getMaster] getName] eq "vsa_tile"} {
    lappend south_tiles [$inst getBBox]
  }
}

# The input ports whose pins lie under a south-row tile, each with its tile.
proc south_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach box $::south_tiles {
      if {$x > [$box xMin] && $x < [$box xMax] && [$pin yMax] <= [$box yMin]} {
        lappend ports [list $bterm $x $box]
      }
    }
  }
  return $ports
}

# Moves the loads that stand beside their tile and returns their ports' nets.
proc move_south_port_loads {} {
  set above [expr {round(5.0 * $::dbu)}]
  set nets {}
  set moved 0
  foreach entry [south_ports] {
    lassign $entry bterm x tile
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] lx ly
      if {$lx >= [$tile xMin] && $lx <= [$tile xMax]} {
        continue
      }
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$tile yMax] + $above}]
      $inst setPlacementStatus PLACED
      incr moved
      if {[lsearch -exact $nets [$bterm getNet]] < 0} {
        lappend nets [$bterm getNet]
      }
    }
  }
  puts "place: $moved loads of input ports under a south-row tile stood beside it and were moved above their pins"
  return $nets
}

# Loads of those ports that stand outside their tile's span in x or more
# than 10 um from their pin.
proc return_port_loads_report {} {
  set beside 0
  set off 0
  set count 0
  foreach entry [south_ports] {
    lassign $entry bterm x tile
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr count
      lassign [$inst getLocation] lx ly
      if {$lx < [$tile xMin] || $lx > [$tile xMax]} {
        incr beside
      }
      if {abs($lx - $x) > 10 * $::dbu} {
        incr off
      }
    }
  }
  puts "place: $count loads of input ports under a south-row tile, $beside beside their tile, $off more than 10 um from their pin in x"
}

# The scan enable gets a tree of its own before the repair (see the script).
source flow/scan_enable_tree.tcl

# repair_design leaves nets with a constant value alone, so the case
# analysis on scan_en is lifted while it runs, or the scan enable would reach
# every flop unbuffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# With the stock reach of 500 sites and 100 rows, 74 cells found no place in
# route-5: port registers among the input buffers in the south edge strip and
# flops of the diagonal window.
detailed_placement -max_displacement {2000 400}
return_port_loads_report
set south_port_nets [move_south_port_loads]
foreach net $south_port_nets {
  $net setDoNotTouch 1
}
detailed_placement -max_displacement {2000 400}
return_port_loads_report

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
return_port_loads_report
foreach net $south_port_nets {
  $net setDoNotTouch 0
}

# CHECKPOINT
global_connect
estimate_parasitics -placement
write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
write_verilog $level_dir/3_place.v

source flow/report.tcl
