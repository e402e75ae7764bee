{
  "top": "vsa_tile",
  "files": ["rtl/vsa_pkg.sv", "rtl/vsa_tile*.sv", "rtl/vsa_fp8_product.sv", "rtl/vsa_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vsa_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/vsa_apb.sv",
      "rtl/vsa_apb_regs.sv",
      "rtl/vsa_band.sv",
      "rtl/vsa_band_hold.sv",
      "rtl/vsa_config_cdc.sv",
      "rtl/vsa_gather.sv",
      "rtl/vsa_gather_walk.sv",
      "rtl/vsa_merge.sv",
      "rtl/vsa_merge_build.sv",
      "rtl/vsa_merge_iter.sv",
      "rtl/vsa_probe_code.sv",
      "rtl/vsa_probe_collect.sv",
      "rtl/vsa_probe_reduce.sv",
      "rtl/vsa_probe_window.sv",
      "rtl/vsa_reset_sync.sv",
      "rtl/vsa_result.sv",
      "rtl/vsa_result_slice.sv",
      "rtl/vsa_rf_128x64.sv",
      "rtl/vsa_select.sv",
      "rtl/vsa_select_lanes.sv",
      "rtl/vsa_sequencer.sv",
      "rtl/vsa_softmax.sv",
      "rtl/vsa_softmax_buffer.sv",
      "rtl/vsa_softmax_command.sv",
      "rtl/vsa_softmax_exp2.sv",
      "rtl/vsa_softmax_fp32.sv",
      "rtl/vsa_softmax_rowstat.sv",
      "rtl/vsa_sram_256x256.sv",
      "rtl/vsa_sram_256x32.sv",
      "rtl/vsa_sync.sv",
      "rtl/vsa_top.sv",
      "tb/vsa_tb_*.sv",
      "tb/vsa_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=masked",
      "+test=select",
      "+test=short",
      "+test=lead_small",
      "+test=gaps",
      "+test=rst_core",
      "+test=rst_cross",
      "+test=rst_apb",
      "+test=res_stall",
      "+test=apb",
      "+test=long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vsa_tile.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
