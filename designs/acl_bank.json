{
  "top": "acl_bank",
  "files": [
    "rtl/acl_bank.sv",
    "rtl/bank_stage.sv",
    "rtl/bank_tail.sv",
    "rtl/stage_ram.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_slice_tb",
    "files": [
      "rtl/acl_slice.sv",
      "rtl/action_ram.sv",
      "rtl/action_stage.sv",
      "rtl/begin_ram.sv",
      "rtl/broadcast.sv",
      "rtl/clock_buffer.sv",
      "rtl/clock_mux.sv",
      "rtl/encoder_engine.sv",
      "rtl/ingress.sv",
      "rtl/merge.sv",
      "rtl/range_encoder.sv",
      "rtl/reset_sync.sv",
      "rtl/scan_enable_sample.sv",
      "rtl/shift_ring.sv",
      "rtl/slot_delay.sv",
      "tb/acl_slice_model.sv",
      "tb/acl_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=workload +seed=3",
      "+test=tables +seed=4",
      "+test=tables +seed=11",
      "+test=interleave +seed=5",
      "+test=interleave +seed=6",
      "+test=interleave +seed=12",
      "+test=reset +seed=7",
      "+test=reset +seed=8",
      "+test=discard +seed=9",
      "+test=shift +seed=10 +test_clk_ns=1.0"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acl_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LOP_RE: Range Encoding for Low Power Packet Classification"
    ]
  }
}
