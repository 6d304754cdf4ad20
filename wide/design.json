{
  "top": "acq",
  "files": [
    "build/wide/tree/rtl/acq_sync.sv",
    "build/wide/tree/rtl/acq_reset_sync.sv",
    "build/wide/tree/rtl/acq_icg.sv",
    "build/wide/tree/rtl/acq_cordic.sv",
    "build/wide/tree/rtl/acq_arctan.sv",
    "build/wide/tree/rtl/acq_ram_fb.sv",
    "build/wide/tree/rtl/acq_ram_fifo.sv",
    "build/wide/tree/rtl/acq_cap_ingress.sv",
    "build/wide/tree/rtl/acq_cap_fifo.sv",
    "build/wide/tree/rtl/acq_fb.sv",
    "build/wide/tree/rtl/acq_capture.sv",
    "build/wide/tree/rtl/acq_resamp.sv",
    "build/wide/tree/rtl/acq_sof_corr.sv",
    "build/wide/tree/rtl/acq_pls_dec.sv",
    "build/wide/tree/rtl/acq_pl_scrambler.sv",
    "build/wide/tree/rtl/acq_pl_header.sv",
    "build/wide/tree/rtl/acq_freq_est.sv",
    "build/wide/tree/rtl/acq_eq.sv",
    "build/wide/tree/rtl/acq_derot_table.sv",
    "build/wide/tree/rtl/acq_derot.sv",
    "build/wide/tree/rtl/acq_phase_loop.sv",
    "build/wide/tree/rtl/acq_carrier.sv",
    "build/wide/tree/rtl/acq_ram_ctx.sv",
    "build/wide/tree/rtl/acq_ram_sym.sv",
    "build/wide/tree/rtl/acq_sym_store.sv",
    "build/wide/tree/rtl/acq_ctx_store.sv",
    "build/wide/tree/rtl/acq_result.sv",
    "build/wide/tree/rtl/acq_cfg_axi.sv",
    "build/wide/tree/rtl/acq_seq.sv",
    "build/wide/tree/rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "clk_cap",
      "period_ns": 1.388889,
      "target_ns": 1.388889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cap_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "build/wide/tree/tb/acq_tb_reset_window.sv",
      "build/wide/tree/tb/acq_tb_capture.sv",
      "build/wide/tree/tb/acq_tb_axi_master.sv",
      "build/wide/tree/tb/acq_tb_axi_monitor.sv",
      "build/wide/tree/tb/acq_tb_result_monitor.sv",
      "build/wide/tree/tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=families",
      "+test=backpressure",
      "+test=frame_phase",
      "+test=errors",
      "+test=reset_cap",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=warm_start",
      "+test=axi_order",
      "+test=fifo_tail",
      "+test=window"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
