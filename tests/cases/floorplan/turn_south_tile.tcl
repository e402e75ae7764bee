read_db $::env(DATABASE)

# Turn u_tile_4 of the south row to R0 in its place, so its chain pins face away from the band.
set tile [[ord::get_db_block] findInst u_tile_4]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus FIRM

write_db $::env(OUTPUT)
