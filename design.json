{
  "top": "zamora_chip",
  "files": [
    "rtl/zamora_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/cell_engine.sv",
    "rtl/cell_fifo_reader.sv",
    "rtl/cell_fifo_writer.sv",
    "rtl/clock_forward.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress_port.sv",
    "rtl/engine_arrival.sv",
    "rtl/engine_calendar_insert.sv",
    "rtl/engine_departure.sv",
    "rtl/engine_egress.sv",
    "rtl/engine_frame.sv",
    "rtl/engine_free_list.sv",
    "rtl/engine_gcra.sv",
    "rtl/engine_init.sv",
    "rtl/engine_latency.sv",
    "rtl/engine_spi_slot.sv",
    "rtl/engine_spread.sv",
    "rtl/engine_sweep.sv",
    "rtl/engine_ubr_queue.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ingress_port.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/pointer_sync.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_io.sv",
    "rtl/spi_target.sv",
    "rtl/sram_sp.sv",
    "rtl/sync_2ff.sv",
    "rtl/zamora_chip.sv",
    "rtl/zamora_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "eg_osc",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "zamora_tb",
    "files": [
      "model/zamora_model_pkg.sv",
      "tb/zamora_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=spi",
      "+test=drops",
      "+test=vbr",
      "+test=review",
      "+test=calendar",
      "+test=bist_release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zamora_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell_out",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Streamer: Smoothed Video Transmission over ATM",
      "Design and Implementation of ARM based Network SoC Processor"
    ]
  }
}
