{
  "top": "situla_idd",
  "files": [
    "rtl/reset_sync.v",
    "rtl/bit_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_512x32.v",
    "rtl/sram_tp_512x32.v",
    "rtl/sram_sp_512x64.v",
    "rtl/bank_switch.v",
    "rtl/ingest.v",
    "rtl/burst_ctrl.v",
    "rtl/detector_adder.v",
    "rtl/detector_compare.v",
    "rtl/detector_max.v",
    "rtl/detector_max_add.v",
    "rtl/detector_acs.v",
    "rtl/detector_branch.v",
    "rtl/detector_output.v",
    "rtl/detector_pack.v",
    "rtl/detector_cursor.v",
    "rtl/detector.v",
    "rtl/interleaver.v",
    "rtl/decoder_max.v",
    "rtl/decoder_branch.v",
    "rtl/decoder_acs.v",
    "rtl/decoder_app.v",
    "rtl/decoder_norm.v",
    "rtl/decoder_wrap.v",
    "rtl/decoder_readout.v",
    "rtl/decoder.v",
    "rtl/out_fifo.v",
    "rtl/out_write.v",
    "rtl/out_port.v",
    "rtl/out_path.v",
    "rtl/situla_idd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.62, "target_ns": 8.62},
    {"port": "clk_sw", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sw_n", "active": "low", "sync": false}],
  "bench": {
    "top": "situla_idd_tb",
    "files": ["tb/situla_idd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=fast",
      "+test=latency",
      "+test=rates +next_case=clean",
      "+test=mixed",
      "+test=malformed +next_case=padding",
      "+test=backpressure +seed=7",
      "+test=reset_core_load",
      "+test=reset_core_delivery",
      "+test=reset_switch_load",
      "+test=reset_switch_delivery",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/situla_idd_func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_burst", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
