`verilator_config

// The package holds the sizes of the tile and the whole top, so a unit linted
// on its own leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*vsa_pkg.sv"
