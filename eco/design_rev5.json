{
  "top": "hebe_hre",
  "files": [
    "build/rev5/src/rtl/hre_apb_regs.v",
    "build/rev5/src/rtl/hre_bit_unpack.v",
    "build/rev5/src/rtl/hre_cdc_handshake.v",
    "build/rev5/src/rtl/hre_cdc_registers.v",
    "build/rev5/src/rtl/hre_cdc_reset_view.v",
    "build/rev5/src/rtl/hre_clock_gate.v",
    "build/rev5/src/rtl/hre_control.v",
    "build/rev5/src/rtl/hre_copy_expand.v",
    "build/rev5/src/rtl/hre_core_ctrl.v",
    "build/rev5/src/rtl/hre_hash.v",
    "build/rev5/src/rtl/hre_hash_bank.v",
    "build/rev5/src/rtl/hre_hash_clear.v",
    "build/rev5/src/rtl/hre_history_port.v",
    "build/rev5/src/rtl/hre_host_align.v",
    "build/rev5/src/rtl/hre_out_fifo.v",
    "build/rev5/src/rtl/hre_packer.v",
    "build/rev5/src/rtl/hre_parser.v",
    "build/rev5/src/rtl/hre_rdbk_fifo.v",
    "build/rev5/src/rtl/hre_rebuild.v",
    "build/rev5/src/rtl/hre_rebuild_out.v",
    "build/rev5/src/rtl/hre_recent_buf.v",
    "build/rev5/src/rtl/hre_register_queue.v",
    "build/rev5/src/rtl/hre_reset_sync.v",
    "build/rev5/src/rtl/hre_scoreboard.v",
    "build/rev5/src/rtl/hre_sram_256x32.v",
    "build/rev5/src/rtl/hre_sram_512x32.v",
    "build/rev5/src/rtl/hre_symbol_queue.v",
    "build/rev5/src/rtl/hre_sync2.v",
    "build/rev5/src/rtl/hre_verify.v",
    "build/rev5/src/rtl/hre_verify_slot.v",
    "build/rev5/src/rtl/hebe_hre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hebe_hre_tb",
    "files": [
      "tb/sldc_decoder_pkg.sv",
      "tb/hebe_bench_pkg.sv",
      "build/rev5/src/tb/hebe_hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=encode",
      "+test=lengths",
      "+test=gaps",
      "+test=review",
      "+test=append",
      "+test=errors",
      "+test=closing",
      "+test=resets",
      "+test=registers",
      "+test=workload",
      "+test=rebuild",
      "+test=scoreboard"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sldc.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_encode_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
