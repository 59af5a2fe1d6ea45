{
  "top": "chinook_acq",
  "files": [
    "build/eco/rtl/chinook_pkg.sv",
    "build/eco/rtl/adc_capture.sv",
    "build/eco/rtl/adc_fifo.sv",
    "build/eco/rtl/baseline_restorer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/clock_reset.sv",
    "build/eco/rtl/fit_argmax.sv",
    "build/eco/rtl/fit_booth.sv",
    "build/eco/rtl/fit_count.sv",
    "build/eco/rtl/fit_engine.sv",
    "build/eco/rtl/fit_lane.sv",
    "build/eco/rtl/fit_phase.sv",
    "build/eco/rtl/fit_product.sv",
    "build/eco/rtl/frame_control.sv",
    "build/eco/rtl/frame_fifo.sv",
    "build/eco/rtl/hist_copy.sv",
    "build/eco/rtl/hist_update.sv",
    "build/eco/rtl/io_in.sv",
    "build/eco/rtl/io_out.sv",
    "build/eco/rtl/io_supply.sv",
    "build/eco/rtl/mbist.sv",
    "build/eco/rtl/mbist_collar.sv",
    "build/eco/rtl/out_ddr.sv",
    "build/eco/rtl/pulse_detector.sv",
    "build/eco/rtl/rec_fifo.sv",
    "build/eco/rtl/reg_file.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/sram_1p_64x64.sv",
    "build/eco/rtl/sram_2p_512x32.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/template_store.sv",
    "build/eco/rtl/window_dispatch.sv",
    "build/eco/rtl/chinook_acq.sv"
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
