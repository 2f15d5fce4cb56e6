{
  "top": "carrier_rx",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/carrier/carrier_regs.sv",
    "rtl/carrier/cfg_slice.sv",
    "rtl/carrier/gold_sequence.sv",
    "rtl/carrier/lane_monitor.sv",
    "rtl/carrier/loop_engine.sv",
    "rtl/carrier/packet_queue.sv",
    "rtl/carrier/pass_sequencer.sv",
    "rtl/carrier/rep_combiner.sv",
    "rtl/carrier/nco_sine_rom.sv",
    "rtl/carrier/rotator_lane.sv",
    "rtl/carrier/sample_buffer.sv",
    "rtl/carrier/state_arbiter.sv",
    "rtl/carrier/user_scheduler.sv",
    "rtl/carrier/carrier_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carrier_rx_tb",
    "files": [
      "tb/carrier_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=data_bpsk_qpsk",
      "+test=phase_acquire",
      "+test=reps_0106",
      "+test=ul_gap",
      "+test=refuse",
      "+test=lock",
      "+test=readout_drop_0106",
      "+test=throughput",
      "+test=reset +verilator+rand+reset+2",
      "+test=start",
      "+test=stop_idle_reuse_symbol",
      "+test=stop_busy_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carrier.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/carrier_rx/config.mk",
    "sdc": [
      "constraints/carrier_rx/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_ksample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
