{
  "top": "nolana_ulrx",
  "files": [
    "build/eco5/rtl/lib/bit_sync.sv",
    "build/eco5/rtl/lib/clock_gate.sv",
    "build/eco5/rtl/lib/sram_512x64.sv",
    "build/eco5/rtl/lib/sram_64x64.sv",
    "build/eco5/rtl/lib/clock_mux.sv",
    "build/eco5/rtl/lib/reset_sync.sv",
    "build/eco5/rtl/lib/sram_2p_512x32.sv",
    "build/eco5/rtl/lib/metal_revision.sv",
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
    "build/eco5/rtl/carrier/carrier_rx.sv",
    "build/eco5/rtl/top/axi_bridge.sv",
    "build/eco5/rtl/top/axi_slave.sv",
    "build/eco5/rtl/top/carrier_gain.sv",
    "build/eco5/rtl/top/fe_ingress.sv",
    "build/eco5/rtl/top/reg_block.sv",
    "build/eco5/rtl/top/soft_demapper.sv",
    "build/eco5/rtl/top/value_handshake.sv",
    "build/eco5/rtl/top/softbit_buffer.sv",
    "build/eco5/rtl/top/sym_arbiter.sv",
    "build/eco5/rtl/top/symbol_timer.sv",
    "build/eco5/rtl/top/nolana_ulrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "axi_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "dfe_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "dec_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nolana_ulrx_tb",
    "files": [
      "tb/nolana_ulrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=data",
      "+test=idle",
      "+test=regs_revision_0105",
      "+test=buffer",
      "+test=reset_axi",
      "+test=reset_dfe",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ingress",
      "+test=onair",
      "+test=codeword",
      "+test=stop_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "carrier_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nolana_ulrx/config.mk",
    "sdc": [
      "constraints/nolana_ulrx/flow.sdc"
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
