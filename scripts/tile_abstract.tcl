source flow/setup.tcl
read_db $::env(DATABASE)

# The placed tile has the routed tile's outline, signal pins and M6 supply pins.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
