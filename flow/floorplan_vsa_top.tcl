source flow/setup.tcl

read_verilog $level_dir/1_synth.v
link_design $level
read_sdc $::env(SDC)

# SCAN FLOPS
source flow/scan_replace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_tile"} {
    regexp {([0-9]+)} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "floorplan: [dict size $tiles] tiles found"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# BAND MACROS
# West to east, in columns whose pin edges face a shared pin region. The first
# column of a pair is mirrored so that its pins, which the kit puts on the
# west edge, face east. The two row statistics files and the two 256x32 RAMs
# are stacked in pairs, each pair one column as tall as the band, so that the
# logic in the middle of the band gets their width. The key positions and
# selection column stands alone with its pins to the west.
set band_order {
  {{fakeram7_256x256 *u_vbuf_3*}} {{fakeram7_256x256 *u_kbuf_3*}}
  {{fakeram7_256x256 *u_kbuf_0*}} {{fakeram7_256x256 *u_vbuf_0*}}
  {{fakeram7_256x256 *u_qrow*}} {{fakeram7_256x256 *u_colsum*}}
  {{fakeram7_256x256 *u_diagsum*}} {{fakeregfile_128x64 *u_rowstat_0*} {fakeregfile_128x64 *u_rowstat_1*}}
  {{fakeram7_256x32 *u_sel*} {fakeram7_256x32 *u_keypos*}}
  {{fakeram7_256x256 *u_kbuf_1*}} {{fakeram7_256x256 *u_vbuf_1*}}
  {{fakeram7_256x256 *u_kbuf_2*}} {{fakeram7_256x256 *u_vbuf_2*}}
}
set band_groups {2 2 2 2 1 2 2}
set band {}
set macro_width 0.0
set band_height 0.0
foreach column $band_order {
  set members [lmap entry $column {find_macro {*}$entry}]
  lappend band $members
  set width 0.0
  set height 0.0
  foreach inst $members {
    set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
  }
  set macro_width [expr {$macro_width + $width}]
  set band_height [expr {max($band_height, $height)}]
}

# DIE SIZE
# The band holds the SRAM columns and the top's logic: a strip of rows along
# its north and south edges for the operand registers that drive the tile
# pins, and the pin regions between facing SRAM columns for the bank logic.
# The tile rows stand 4.32 um from the band and 8.64 um apart, and those gaps
# carry wiring only. In route-4 the band had no strips, and the top's logic
# sat at 79% in the pin regions with the west column and the edge strips
# nearly empty. The west column takes the APB, reset and scan logic beside
# the west pins. The edge strips along the tile rows carry the pins' wiring
# only. The die stays within the 152,000 um2 of the requirements.
set margin 2.16
set edge_strip 4.32
set band_gap 4.32
set band_strip 10.80
set tile_gap 8.64
set keepout 30.0
set west_column 41.04
set row_width [expr {4 * $tile_width + 3 * $tile_gap}]
set die_width [expr {ceil(($west_column + $row_width + $keepout + $margin) / 0.432) * 0.432}]
# Every height is a multiple of 2.16 um, so that the SRAMs' pins (see BAND
# PLACEMENT) and the north row's M4 pins lie on the top's M4 tracks. In a
# route-2 pass with 9.72 um channels the north row stood 24 nm off the
# tracks and the detailed router found no access point for
# u_tile_0/chain_in_sum[0] (DRT-0073).
set die_height [expr {2 * $margin + 2 * $edge_strip + 2 * $tile_height + 2 * $band_gap + 2 * $band_strip + $band_height}]
set die_height [expr {ceil($die_height / 2.16) * 2.16}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, %.0f um2" $tile_width $tile_height $die_width $die_height \
  [expr {$die_width * $die_height}]]
if {$die_width * $die_height > 152000} {
  error "floorplan: the die exceeds 152,000 um2"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# TILE PLACEMENT
# North row west to east in R0, south row east to west in R180, so tile 4
# lies under tile 3 and the chain pins of both rows face the band.
set south_y [expr {$margin + $edge_strip}]
set band_y [expr {$south_y + $tile_height + $band_gap + $band_strip}]
set north_y [expr {$band_y + $band_height + $band_strip + $band_gap}]
# The tile's pins sit on its M4 and M5 tracks, which are offset 12 nm from a
# multiple of the 48 nm pitch. Turned by 180 degrees, they land 24 nm off the
# top's tracks, and in route-2 the detailed router found no access point for
# one of them (DRT-0073), so the south row is moved by half a pitch in x and y.
set flip_shift 0.024
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_column + $column * ($tile_width + $tile_gap)}]
  place_inst -name [[dict get $tiles $column] getName] -location [list $x $north_y] -orientation R0 -status FIRM
  place_inst -name [[dict get $tiles [expr {7 - $column}]] getName] \
    -location [list [expr {$x + $flip_shift}] [expr {$south_y + $flip_shift}]] -orientation R180 -status FIRM
}
# Every signal pin of every tile must lie on a top track: an M4 pin (24 nm
# tall) on the M4 rows at 12 nm plus a multiple of 48 nm, so with its lower
# edge on a multiple of 48 nm, and an M5 pin (24 nm wide) likewise in x.
set off_track {}
foreach column {0 1 2 3 4 5 6 7} {
  set tile [dict get $tiles $column]
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box dy] == 24 && [$box yMin] % 48 != 0} {
      lappend off_track "[$tile getName]/[[$iterm getMTerm] getName] y"
    } elseif {[$box dx] == 24 && [$box xMin] % 48 != 0} {
      lappend off_track "[$tile getName]/[[$iterm getMTerm] getName] x"
    }
  }
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] tile pins off the top's M4 and M5 tracks, such as [lrange $off_track 0 4]"
}
puts "floorplan: every tile signal pin on the top's M4 and M5 tracks"

# BAND PLACEMENT
# The band runs from a column for the west pins to the east edge of the core,
# beyond the ends of the tile rows: the score chain's turn crosses the
# easternmost RAM on M5 to M7, and the pin regions get the width of the west
# and east columns.
set back_gap 2.16
set west_pins 8.64
set band_start [expr {$margin + $west_pins}]
set band_end [expr {$die_width - $margin}]
set pin_regions [llength $band_groups]
set pin_region [expr {($band_end - $band_start - $macro_width - ($pin_regions - 1) * $back_gap) / $pin_regions}]
puts [format "floorplan: band pin regions %.2f um" $pin_region]
set x $band_start
set position 0
foreach size $band_groups {
  set columns [lrange $band $position [expr {$position + $size - 1}]]
  incr position $size
  if {$size == 1} {
    set x [expr {$x + $pin_region}]
    set orientations {R0}
  } else {
    set orientations {MY R0}
  }
  foreach members $columns orientation $orientations {
    set width 0.0
    set height 0.0
    foreach inst $members {
      set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
      set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
    }
    # A stacked pair leaves its spare height between its two macros.
    set spare [expr {($band_height - $height) / [llength $members]}]
    set y [expr {$band_y + ($band_height - $height - ([llength $members] - 1) * $spare) / 2.0}]
    # The kit's SRAM pins lie 60 nm above a multiple of the 48 nm M4 pitch, so
    # they are on the top's M4 tracks (offset 12 nm) only where the macro's
    # origin is a multiple of 48 nm. In a first route-3 pass the band stood at
    # 89.64 um, 24 nm off, every SRAM pin needed an off-track stub, and in the
    # Q buffer's pin region the detailed router found no path (DRT-0255 on
    # u_qrow.u_macro/rd_out[11]). Each origin is put on the 48 nm pitch, above
    # the macro below it and inside the band. (Snapped to 2.16 um instead, the
    # two stacked 256x32 RAMs, which leave 0.24 um of the band spare, overlapped
    # by 0.96 um.)
    set pitch [expr {round(0.048 * $dbu)}]
    set floor [expr {round($band_y * $dbu)}]
    set ceiling [expr {round(($band_y + $band_height) * $dbu)}]
    foreach inst $members {
      set height [[$inst getMaster] getHeight]
      set origin [expr {round($y * $dbu / $pitch) * $pitch}]
      if {$origin < $floor} {
        set origin [expr {(($floor + $pitch - 1) / $pitch) * $pitch}]
      }
      if {$origin + $height > $ceiling} {
        set origin [expr {(($ceiling - $height) / $pitch) * $pitch}]
      }
      if {$origin < $floor} {
        error "[$inst getName] does not fit in the band on the 48 nm pitch"
      }
      set origin_x [expr {round($x / 0.054) * 0.054}]
      place_inst -name [$inst getName] -location [list $origin_x [microns $origin]] -orientation $orientation -status FIRM
      set placed_y [lindex [$inst getLocation] 1]
      if {$placed_y % $pitch != 0} {
        error "[$inst getName] origin y [microns $placed_y] um is off the 48 nm M4 pitch"
      }
      set floor [expr {$placed_y + $height}]
      set y [expr {$y + [microns $height] + $spare}]
    }
    set x [expr {$x + $width}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $pin_region}]
    }
  }
  set x [expr {$x + $back_gap}]
}

# No two macros may overlap.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach a $blocks {
  set box_a [$a getBBox]
  foreach b $blocks {
    set box_b [$b getBBox]
    if {[string compare [$a getName] [$b getName]] < 0
        && min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin])
        && min([$box_a yMax], [$box_b yMax]) > max([$box_a yMin], [$box_b yMin])} {
      error "[$a getName] and [$b getName] overlap"
    }
  }
}
puts "floorplan: [llength $blocks] macros, none overlapping"

# CHANNELS
# The gaps between tiles and between the tile rows and the band carry wiring
# only, so their rows are cut. Every row left between the tile rows belongs
# to the band.
proc cut_rows_box {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $right_x $row_y $orientation HORIZONTAL $right_sites $site_width
    }
  }
}

foreach row {north south} {
  set boxes {}
  foreach column {0 1 2 3} {
    set index [expr {$row eq "north" ? $column : 7 - $column}]
    lappend boxes [[dict get $tiles $index] getBBox]
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set row_low [[lindex $boxes 0] xMin]
  set row_high [[lindex $boxes end] xMax]
  set gap [expr {round($band_gap * $dbu)}]
  if {$row eq "north"} {
    set edge [[lindex $boxes 0] yMin]
    cut_rows_box $row_low [expr {$edge - $gap}] $row_high $edge
  } else {
    set edge [[lindex $boxes 0] yMax]
    cut_rows_box $row_low $edge $row_high [expr {$edge + $gap}]
  }
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    cut_rows_box [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }

  # The edge strip beyond the row holds no cells either. In route-5 the
  # return port registers and the input buffers stood there, their wiring to
  # the band overflowed the strip and M7 over the tiles, and a trial that
  # blocked the strips (place-7) had no M7 overflow over the tile rows.
  if {$row eq "north"} {
    set edge [[lindex $boxes 0] yMax]
    cut_rows_box $row_low $edge $row_high [[$block getCoreArea] yMax]
  } else {
    set edge [[lindex $boxes 0] yMin]
    cut_rows_box $row_low [[$block getCoreArea] yMin] $row_high $edge
  }
}

# Stacked macros leave a gap within their column that holds wiring only.
foreach a $blocks {
  foreach b $blocks {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[[$a getMaster] getName] ne "vsa_tile" && [[$b getMaster] getName] ne "vsa_tile"
        && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMax] <= [$box_b yMin]} {
      cut_rows_box [expr {min([$box_a xMin], [$box_b xMin])}] [$box_a yMax] \
        [expr {max([$box_a xMax], [$box_b xMax])}] [$box_b yMin]
    }
  }
}

# KEEP-OUT
# The cluster's droop monitor sits in the northeast 30 x 30 um, with no cells
# and no routing below M6.
set keepout_box [list [expr {round(($die_width - $keepout) * $dbu)}] [expr {round(($die_height - $keepout) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# Rows are cut short at the keep-out, since its rails could not be connected.
lassign $keepout_box keepout_left keepout_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_left - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
}

# RESULT ASSEMBLY
# The result path fills one 256-bit assembly a tile and selects among the
# eight into the output register, so 2,048 assembly bits meet at one
# multiplexer. In route-5c the placer put it in the band beside bank 0, where
# those wires met bank 0's operands and the query broadcast: the band's
# horizontal layers there held most of the 8,219 overflow left once M7 was
# open over the tiles. Route-6a held it in the west column beside the north
# row, under the result pins, and that column then overflowed by about 2,600
# on 37 x 72 um. It is split by output word: words 0 to 3 (result bits 0 to
# 127) with the control beside the north row, and words 4 to 7 beside the
# south row. Each half takes every tile's beats, so only the 256 beat bits
# and the upper half's 128 result bits run along the column. A group holds
# its words' assembly registers, output registers and the multiplexer cone
# between them. The detailed placer keeps every other cell out of a region,
# so the north column's top 5.4 um stays free for the result pins' buffers.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

proc result_half {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^res_data\[([0-9]+)\]_reg$} $plain -> bit]} {
    return [expr {$bit < 128 ? "north" : "south"}]
  }
  if {[regexp {^u_result\.g_(tile\[[0-9]+\]\.g_slice|output)\[([0-9]+)\]} $plain -> kind word]} {
    return [expr {$word < 4 ? "north" : "south"}]
  }
  if {[string match u_result.* $plain] || [regexp {^res_(valid|last)_reg$} $plain]} {
    return north
  }
  return ""
}

set result_cells [dict create north {} south {}]
set owner [dict create]
foreach inst [$block getInsts] {
  set half [result_half [$inst getName]]
  if {$half ne ""} {
    dict lappend result_cells $half $inst
    dict set owner [$inst getName] $half
  }
}
set result_registers [dict size $owner]
if {$result_registers < 2400} {
  error "floorplan: only $result_registers result registers and gates found"
}
foreach half {north south} {
  set frontier [lmap inst [dict get $result_cells $half] {
    if {![string match res_* [$inst getName]]} { continue }
    set inst
  }]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $owner [$source getName]] || [is_register $source]} {
            continue
          }
          dict set owner [$source getName] $half
          dict lappend result_cells $half $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
}

set core [$block getCoreArea]
set column_east [expr {[[[dict get $tiles 0] getBBox] xMin] - round($back_gap * $dbu)}]
set boxes [dict create \
  north [list [$core xMin] [[[dict get $tiles 0] getBBox] yMin] $column_east [expr {[$core yMax] - round(5.4 * $dbu)}]] \
  south [list [$core xMin] [$core yMin] $column_east [[[dict get $tiles 7] getBBox] yMax]]]
foreach half {north south} {
  set region [odb::dbRegion_create $block result_$half]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $half]
  set group [odb::dbGroup_create $region result_$half]
  foreach inst [dict get $result_cells $half] {
    $group addInst $inst
  }
  puts [format "floorplan: %d result cells in the %s region %.2f %.2f %.2f %.2f" \
    [llength [dict get $result_cells $half]] $half {*}[lmap value [dict get $boxes $half] {expr {double($value) / $dbu}}]]
}

# PINS
source flow/pins_$level.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $level_dir/2_1_floorplan.odb
