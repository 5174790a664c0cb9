{
  "top": "clinker_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_averager.sv",
    "rtl/acq_cfg_link.sv",
    "rtl/acq_cic.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_inv.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_clock_nand2.sv",
    "rtl/acq_envelope.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_frame_writer.sv",
    "rtl/acq_lock_lane.sv",
    "rtl/acq_peak_search.sv",
    "rtl/acq_reconfig.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_ring_if.sv",
    "rtl/acq_score_table.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_soft_bus.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sweep.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_twiddle_rom.sv",
    "rtl/clinker_acq.sv"
  ],
  "inc": [
    "rtl/include"
  ],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 12.698,
      "target_ns": 10.582
    },
    {
      "port": "clk_n",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_fec",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clinker_acq_tb",
    "files": [
      "model/acq_model_pkg.sv",
      "tb/acq_tb_pkg.sv",
      "tb/acq_clock_source.sv",
      "tb/acq_ring_bfm.sv",
      "tb/acq_sample_source.sv",
      "tb/acq_symbol_source.sv",
      "tb/acq_sweep_monitor.sv",
      "tb/acq_cfg_sink.sv",
      "tb/acq_soft_bus_checker.sv",
      "tb/clinker_acq_tb.sv"
    ],
    "inc": [
      "rtl/include"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates_w",
      "+test=rates_n",
      "+test=switch",
      "+test=resets",
      "+test=resets_n",
      "+test=hold",
      "+test=backpressure",
      "+test=registers",
      "+test=mailbox",
      "+test=sweep",
      "+test=last_step"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clinker_acq_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
