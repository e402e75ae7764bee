`verilator_config
// The shared package also holds the tile's sizes, which these units do not use.
lint_off -rule UNUSEDPARAM -file "*/vsa_pkg.sv"
