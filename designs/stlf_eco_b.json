{
  "top": "stlf",
  "files": [
    "build/stlf_eco_b/src/rtl/stlf_sync.sv",
    "build/stlf_eco_b/src/rtl/stlf_clock_gate.sv",
    "build/stlf_eco_b/src/rtl/stlf_sram_2p.sv",
    "build/stlf_eco_b/src/rtl/stlf_predictor.sv",
    "build/stlf_eco_b/src/rtl/stlf_seq_alloc.sv",
    "build/stlf_eco_b/src/rtl/stlf_load_record.sv",
    "build/stlf_eco_b/src/rtl/stlf_store_queue.sv",
    "build/stlf_eco_b/src/rtl/stlf_fwd_pipe.sv",
    "build/stlf_eco_b/src/rtl/stlf_verifier.sv",
    "build/stlf_eco_b/src/rtl/stlf_last_writer.sv",
    "build/stlf_eco_b/src/rtl/stlf_drain.sv",
    "build/stlf_eco_b/src/rtl/stlf_apb.sv",
    "build/stlf_eco_b/src/rtl/stlf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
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
      "build/stlf_eco_b/src/tb/stlf_ref_model.sv",
      "build/stlf_eco_b/src/tb/stlf_tb.sv"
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
  "spec": "build/stlf_eco_b/src/doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stlf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
