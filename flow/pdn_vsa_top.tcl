source flow/setup.tcl
read_db $level_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the logic, and M7 straps over
# the whole die. With M7 straps every 5.4 um, route-5's global routing
# overflowed M7 over the tiles by 40,403, where the return and result bits
# cross the tile rows, so they stand every 10.8 um. The M7 straps are the
# top's supply pins and cross the tiles' M6 pins. The M6 to M7 vias get a wider cut pitch, which the kit's spacing
# rule for V6 needs.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# TILE GRID
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vsa_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The SRAMs' supply pins are M4 stripes, which the macro grid's M5 straps
# cross. At the core's 5.4 um pitch the 8.36 um register files got one or two
# straps each, and route-4 read its worst drop (2.33%) at u_rowstat_1, so
# the straps over the macros are at 2.16 um.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
source flow/pdn_pads.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/2_2_pdn.odb
