name,figure,value
vsa_tile,bench_block_cycles,16907
vsa_tile,bench_probe_cycles,51502
vsa_tile,cell_area_um2,4892.79
vsa_tile,core_area_um2,7883
vsa_tile,die_area_um2,8280.51
vsa_tile,excepted_endpoints,0
vsa_tile,exceptions,1
vsa_tile,hold_slack_ns,0.005058
vsa_tile,period_ns,0.941
vsa_tile,power_mw,11.2277
vsa_tile,setup_slack_ns,0.011499
vsa_tile,synth_cells,31385
vsa_tile,timed_endpoints,21443
vsa_tile,wire_length_um,157074
