{
  "top": "ludlow",
  "files": [
    "rtl/dst_pkg.sv",
    "rtl/bit_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coded_fetch.sv",
    "rtl/decode_path.sv",
    "rtl/dsd_serializer.sv",
    "rtl/dst_engine.sv",
    "rtl/engine_adder_tree.sv",
    "rtl/engine_ap_multiplier.sv",
    "rtl/engine_arith_decoder.sv",
    "rtl/engine_bit_output.sv",
    "rtl/engine_coded_bits.sv",
    "rtl/engine_coded_fifo.sv",
    "rtl/engine_coef_store.sv",
    "rtl/engine_history.sv",
    "rtl/engine_prob_map.sv",
    "rtl/engine_sequencer.sv",
    "rtl/engine_table_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/frame_ring.sv",
    "rtl/ludlow.sv",
    "rtl/pll.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_queue.sv",
    "rtl/ring_reader.sv",
    "rtl/ring_write.sv",
    "rtl/spi_target.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/stream_port.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "REFCLK",
      "period_ns": 44.288,
      "target_ns": 44.288
    },
    {
      "port": "SCLK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ludlow_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/stream_source.sv",
      "tb/dsd_checker.sv",
      "tb/ludlow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +samples=1000 +line_map=531402",
      "+test=spi +samples=1000",
      "+test=before_run +samples=1000",
      "+test=reset_stream +samples=1000",
      "+test=reset_decode +samples=1000",
      "+test=reset_output +samples=1000",
      "+test=reset_chip +samples=1000",
      "+test=lost_sframe +samples=5000",
      "+test=ring_full +samples=4500",
      "+test=decode_error +samples=500",
      "+test=lock_loss +pll_unlock_ns=300000 +line_map=051423 +samples=1000",
      "+test=lock_loss +pll_unlock_ns=300000 +pll_unlock_fast"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dst_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "pll",
    "dst_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ludlow/config.tcl",
    "sdc": [
      "constraints/ludlow_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
