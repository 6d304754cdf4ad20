{
  "top": "acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_icg.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_arctan.sv",
    "rtl/acq_ram_fb.sv",
    "rtl/acq_ram_fifo.sv",
    "rtl/acq_cap_ingress.sv",
    "rtl/acq_cap_fifo.sv",
    "rtl/acq_fb.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_resamp.sv",
    "rtl/acq_sof_corr.sv",
    "rtl/acq_pls_dec.sv",
    "rtl/acq_pl_scrambler.sv",
    "rtl/acq_pl_header.sv",
    "rtl/acq_freq_est.sv",
    "rtl/acq_eq.sv",
    "rtl/acq_derot_table.sv",
    "rtl/acq_derot.sv",
    "rtl/acq_phase_loop.sv",
    "rtl/acq_carrier.sv",
    "rtl/acq_ram_ctx.sv",
    "rtl/acq_ram_sym.sv",
    "rtl/acq_sym_store.sv",
    "rtl/acq_ctx_store.sv",
    "rtl/acq_result.sv",
    "rtl/acq_cfg_axi.sv",
    "rtl/acq_seq.sv",
    "rtl/acq.sv"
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
      "tb/acq_tb_reset_window.sv",
      "tb/acq_tb_capture.sv",
      "tb/acq_tb_axi_master.sv",
      "tb/acq_tb_axi_monitor.sv",
      "tb/acq_tb_result_monitor.sv",
      "tb/acq_tb.sv"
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
    "fakeram_256x64",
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