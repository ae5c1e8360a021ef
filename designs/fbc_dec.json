{
  "top": "fbc_dec",
  "files": [
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_pbuf_ram.sv",
    "rtl/fbc_dec_aligner.sv",
    "rtl/fbc_dec_buffer.sv",
    "rtl/fbc_dec_component.sv",
    "rtl/fbc_dec_header.sv",
    "rtl/fbc_dec_payload.sv",
    "rtl/fbc_dec_pixel.sv",
    "rtl/fbc_dec_prefix.sv",
    "rtl/fbc_dec_rebuild.sv",
    "rtl/fbc_dec_regs.sv",
    "rtl/fbc_dec_request.sv",
    "rtl/fbc_dec_shifter.sv",
    "rtl/fbc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fbc_dec_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/fbc_dec_tb_memory.sv",
      "tb/fbc_dec_tb_pix_sink.sv",
      "tb/fbc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream",
      "+test=latency",
      "+test=errors",
      "+test=cross4k",
      "+test=stalls",
      "+test=reset",
      "+test=regs",
      "+test=raw",
      "+test=boundary"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_dec/config.mk",
    "sdc": [
      "constraints/fbc_dec.func.sdc"
    ]
  },
  "goal": {
    "figure": "decode_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}