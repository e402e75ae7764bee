read_db $::env(DATABASE)

# Double the tile's height with empty rows on top, as a core sized for half
# the target utilization would be.
set block [ord::get_db_block]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set top [lindex $rows end]
set below [lindex $rows end-1]
set site [$top getSite]
lassign [$top getOrigin] x y
set pitch [expr {[[$top getBBox] yMin] - [[$below getBBox] yMin]}]
set sites [expr {[[$top getBBox] dx] / [$site getWidth]}]
set orientations [list [$below getOrient] [$top getOrient]]
set added [llength $rows]
for {set index 1} {$index <= $added} {incr index} {
  odb::dbRow_create $block ROW_EXTRA_$index $site $x [expr {$y + $index * $pitch}] \
    [lindex $orientations [expr {$index % 2}]] HORIZONTAL $sites [$site getWidth]
}
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMax] + $added * $pitch}]
$block setCoreArea $core
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + $added * $pitch}]
$block setDieArea $die

write_db $::env(OUTPUT)
