{
  "top": "nolana_ulrx",
  "files": [
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/metal_revision.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_2p_512x32.sv",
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
    "rtl/carrier/carrier_rx.sv",
    "rtl/top/axi_bridge.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/carrier_gain.sv",
    "rtl/top/fe_ingress.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/soft_demapper.sv",
    "rtl/top/value_handshake.sv",
    "rtl/top/softbit_buffer.sv",
    "rtl/top/sym_arbiter.sv",
    "rtl/top/symbol_timer.sv",
    "rtl/top/nolana_ulrx.sv"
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
      "+test=regs_revision_0106",
      "+test=buffer_0106",
      "+test=reset_axi",
      "+test=reset_dfe",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ingress_0106",
      "+test=onair_0106",
      "+test=codeword_0106",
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
