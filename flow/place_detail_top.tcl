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

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# CHECKPOINT
global_connect
estimate_parasitics -placement
write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
write_verilog $level_dir/3_place.v

source flow/report.tcl
