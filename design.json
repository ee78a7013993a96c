{
  "top": "langresse",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/ddr_out.v",
    "rtl/output_delay.v",
    "rtl/clock_reset.v",
    "rtl/test_control.v",
    "rtl/async_fifo.v",
    "rtl/pix_rx.v",
    "rtl/pix_tx.v",
    "rtl/spi_target.v",
    "rtl/registers.v",
    "rtl/mbist.v",
    "rtl/mbist_collar.v",
    "rtl/sram_line.v",
    "rtl/sram_hist.v",
    "rtl/sram_tile.v",
    "rtl/code_parser.v",
    "rtl/line_store.v",
    "rtl/sad_unit.v",
    "rtl/minimum_tree.v",
    "rtl/correlator_bank.v",
    "rtl/register_window.v",
    "rtl/histogram.v",
    "rtl/lms_lane.v",
    "rtl/tile_state.v",
    "rtl/langresse_core.v",
    "rtl/langresse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "pix_in_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "langresse_tb",
    "files": [
      "tb/langresse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput +period_ns=10",
      "+test=latency",
      "+test=resets +seed=7",
      "+test=spi",
      "+test=correlation",
      "+test=histogram",
      "+test=bist",
      "+test=bist_fault +passes=16 +sram_fault_step=4 +sram_fault_512x64=3 +sram_fault_512x32=2 +sram_fault_64x64=1",
      "+test=flush",
      "+test=errors",
      "+test=production"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/langresse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}