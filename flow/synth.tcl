yosys -import

set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set libs $::env(LIB_SS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# LIBRARIES
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set blackboxes {}
foreach name $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -run fine:check -noabc
opt_clean -purge

# Registers take the name of the wire they drive, so the scan and timing
# scripts can find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*SDFF*}

# TECHNOLOGY MAPPING
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle

# SLVT is left out of mapping and is only taken later by timing repair, to
# keep its share of cells under the limit.
set mapping_args {}
foreach lib $::env(LIB_MAP) {
  lappend mapping_args -liberty $lib
}
abc {*}$mapping_args {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

# REPORTS
tee -o $out/synth_check.rpt check -assert -mapped
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec $out/1_synth.v
