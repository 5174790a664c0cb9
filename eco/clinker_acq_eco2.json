{
  "top": "clinker_acq",
  "files": [
    "build/eco2/source/rtl/acq_pkg.sv",
    "build/eco2/source/rtl/acq_averager.sv",
    "build/eco2/source/rtl/acq_cfg_link.sv",
    "build/eco2/source/rtl/acq_cic.sv",
    "build/eco2/source/rtl/acq_clock_gate.sv",
    "build/eco2/source/rtl/acq_clock_inv.sv",
    "build/eco2/source/rtl/acq_clock_mux.sv",
    "build/eco2/source/rtl/acq_clock_nand2.sv",
    "build/eco2/source/rtl/acq_envelope.sv",
    "build/eco2/source/rtl/acq_fft.sv",
    "build/eco2/source/rtl/acq_frame_writer.sv",
    "build/eco2/source/rtl/acq_lock_lane.sv",
    "build/eco2/source/rtl/acq_peak_search.sv",
    "build/eco2/source/rtl/acq_reconfig.sv",
    "build/eco2/source/rtl/acq_regs.sv",
    "build/eco2/source/rtl/acq_reset_sync.sv",
    "build/eco2/source/rtl/acq_ring_if.sv",
    "build/eco2/source/rtl/acq_score_table.sv",
    "build/eco2/source/rtl/acq_sequencer.sv",
    "build/eco2/source/rtl/acq_soft_bus.sv",
    "build/eco2/source/rtl/acq_sram_256x32.sv",
    "build/eco2/source/rtl/acq_sram_512x32.sv",
    "build/eco2/source/rtl/acq_sweep.sv",
    "build/eco2/source/rtl/acq_sync.sv",
    "build/eco2/source/rtl/acq_twiddle_rom.sv",
    "build/eco2/source/rtl/clinker_acq.sv"
  ],
  "inc": [
    "build/eco2/source/rtl/include"
  ],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 12.698,
      "target_ns": 12.698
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
      "build/eco2/source/tb/acq_tb_pkg.sv",
      "build/eco2/source/tb/acq_clock_source.sv",
      "build/eco2/source/tb/acq_ring_bfm.sv",
      "build/eco2/source/tb/acq_sample_source.sv",
      "build/eco2/source/tb/acq_symbol_source.sv",
      "build/eco2/source/tb/acq_sweep_monitor.sv",
      "build/eco2/source/tb/acq_cfg_sink.sv",
      "build/eco2/source/tb/acq_soft_bus_checker.sv",
      "build/eco2/source/tb/clinker_acq_tb.sv"
    ],
    "inc": [
      "build/eco2/source/rtl/include"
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
