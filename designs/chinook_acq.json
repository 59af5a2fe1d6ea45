{
  "top": "chinook_acq",
  "files": [
    "rtl/chinook_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/baseline_restorer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/fit_argmax.sv",
    "rtl/fit_booth.sv",
    "rtl/fit_count.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_phase.sv",
    "rtl/fit_product.sv",
    "rtl/frame_control.sv",
    "rtl/frame_fifo.sv",
    "rtl/hist_copy.sv",
    "rtl/hist_update.sv",
    "rtl/io_in.sv",
    "rtl/io_out.sv",
    "rtl/io_supply.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/out_ddr.sv",
    "rtl/pulse_detector.sv",
    "rtl/rec_fifo.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/template_store.sv",
    "rtl/window_dispatch.sv",
    "rtl/chinook_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chinook_acq_tb",
    "files": [
      "tb/sync_model_pkg.sv",
      "tb/chinook_acq_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CHINOOK_SYNC_MODEL"
    ],
    "data": [
      "tests/cases/chip"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=metastable +seed=2",
      "+test=dense",
      "+test=hist",
      "+test=frames",
      "+test=ready",
      "+test=resets",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=domains",
      "+test=spi",
      "+test=bist",
      "+test=counts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chinook/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "fit_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chinook_acq/settings.tcl",
    "sdc": [
      "constraints/chinook_acq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_record_latency_cycles",
    "claimed": 43
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}