{
  "top": "tru",
  "files": [
    "rtl/tru_clock_gate.v",
    "rtl/tru_reset_sync.v",
    "rtl/tru_sram_64x21.v",
    "rtl/tru_sram_128x64.v",
    "rtl/tru_compressor_4to2.v",
    "rtl/tru_compressor_row.v",
    "rtl/tru_booth_row.v",
    "rtl/tru_prefix_adder.v",
    "rtl/tru_mult.v",
    "rtl/tru_cmult.v",
    "rtl/tru_ingest.v",
    "rtl/tru_fft_sched.v",
    "rtl/tru_twiddle_w64.v",
    "rtl/tru_twiddle_w16.v",
    "rtl/tru_twiddle_mult.v",
    "rtl/tru_sdf_stage.v",
    "rtl/tru_fft.v",
    "rtl/tru_ramp_table.v",
    "rtl/tru_ramp.v",
    "rtl/tru_rotator.v",
    "rtl/tru_write_queue.v",
    "rtl/tru_specbuf.v",
    "rtl/tru_dec_fft_lane.v",
    "rtl/tru_dec_feed.v",
    "rtl/tru_dec_fft.v",
    "rtl/tru_xspec.v",
    "rtl/tru_vector.v",
    "rtl/tru_loop.v",
    "rtl/tru_event_counter.v",
    "rtl/tru_status_fifo.v",
    "rtl/tru_ctrl.v",
    "rtl/tru.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_step",
      "+test=cfg_sts",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=3 +verilator+rand+reset+0",
      "+test=restart",
      "+test=windows",
      "+test=pause",
      "+test=missing",
      "+test=idle",
      "+test=corner",
      "+test=loop_latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
