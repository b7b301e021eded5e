{
  "top": "stlf",
  "files": [
    "rtl/stlf_sync.sv",
    "rtl/stlf_clock_gate.sv",
    "rtl/stlf_sram_2p.sv",
    "rtl/stlf_predictor.sv",
    "rtl/stlf_seq_alloc.sv",
    "rtl/stlf_load_record.sv",
    "rtl/stlf_store_queue.sv",
    "rtl/stlf_fwd_pipe.sv",
    "rtl/stlf_verifier.sv",
    "rtl/stlf_last_writer.sv",
    "rtl/stlf_drain.sv",
    "rtl/stlf_apb.sv",
    "rtl/stlf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stlf_tb",
    "files": [
      "tb/stlf_ref_model.sv",
      "tb/stlf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_dense +seed=3",
      "+test=random_dense +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=full",
      "+test=ssn_wrap",
      "+test=hazards",
      "+test=predictor",
      "+test=flush_recovery +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stlf_1066.mk",
    "sdc": [
      "constraints/stlf_1066_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
