{
  "top": "carrier_rx",
  "files": [
    "build/eco5/rtl/lib/clock_gate.sv",
    "build/eco5/rtl/lib/sram_512x64.sv",
    "build/eco5/rtl/lib/sram_64x64.sv",
    "build/eco5/rtl/carrier/carrier_regs.sv",
    "build/eco5/rtl/carrier/cfg_slice.sv",
    "build/eco5/rtl/carrier/gold_sequence.sv",
    "build/eco5/rtl/carrier/lane_monitor.sv",
    "build/eco5/rtl/carrier/loop_engine.sv",
    "build/eco5/rtl/carrier/packet_queue.sv",
    "build/eco5/rtl/carrier/pass_sequencer.sv",
    "build/eco5/rtl/carrier/rep_combiner.sv",
    "build/eco5/rtl/carrier/nco_sine_rom.sv",
    "build/eco5/rtl/carrier/rotator_lane.sv",
    "build/eco5/rtl/carrier/sample_buffer.sv",
    "build/eco5/rtl/carrier/state_arbiter.sv",
    "build/eco5/rtl/carrier/user_scheduler.sv",
    "build/eco5/rtl/carrier/carrier_rx.sv"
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
      "+test=reps",
      "+test=ul_gap",
      "+test=refuse",
      "+test=lock",
      "+test=readout_drop",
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
