{
  "top": "situla_idd",
  "files": [
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/bit_sync.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sram_sp_512x32.v",
    "build/eco1/src/rtl/sram_tp_512x32.v",
    "build/eco1/src/rtl/sram_sp_512x64.v",
    "build/eco1/src/rtl/bank_switch.v",
    "build/eco1/src/rtl/ingest.v",
    "build/eco1/src/rtl/burst_ctrl.v",
    "build/eco1/src/rtl/detector_adder.v",
    "build/eco1/src/rtl/detector_compare.v",
    "build/eco1/src/rtl/detector_max.v",
    "build/eco1/src/rtl/detector_max_add.v",
    "build/eco1/src/rtl/detector_acs.v",
    "build/eco1/src/rtl/detector_branch.v",
    "build/eco1/src/rtl/detector_output.v",
    "build/eco1/src/rtl/detector_pack.v",
    "build/eco1/src/rtl/detector_cursor.v",
    "build/eco1/src/rtl/detector.v",
    "build/eco1/src/rtl/interleaver.v",
    "build/eco1/src/rtl/decoder_max.v",
    "build/eco1/src/rtl/decoder_branch.v",
    "build/eco1/src/rtl/decoder_acs.v",
    "build/eco1/src/rtl/decoder_app.v",
    "build/eco1/src/rtl/decoder_norm.v",
    "build/eco1/src/rtl/decoder_wrap.v",
    "build/eco1/src/rtl/decoder_readout.v",
    "build/eco1/src/rtl/decoder.v",
    "build/eco1/src/rtl/out_fifo.v",
    "build/eco1/src/rtl/out_write.v",
    "build/eco1/src/rtl/out_port.v",
    "build/eco1/src/rtl/out_path.v",
    "build/eco1/src/rtl/situla_idd.v"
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
    "files": ["build/eco1/src/tb/situla_idd_tb.sv"],
    "inc": [],
    "data": ["build/eco1/src/tests/cases"],
    "defines": {"TB_CASES": "\"build/eco1/src/tests/cases\""},
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=fast",
      "+test=latency",
      "+test=rates",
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
  "spec": "build/eco1/src/doc/spec.rst",
  "model": "build/eco1/src/model/gen_cases.py",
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
