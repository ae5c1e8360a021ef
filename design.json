{
  "top": "tapir_fbc",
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
    "rtl/fbc_dec.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_top_reset.sv",
    "rtl/fbc_top_slice.sv",
    "rtl/fbc_top_wb_slice.sv",
    "rtl/fbc_top_cfg_slice.sv",
    "rtl/fbc_axi_arbiter.sv",
    "rtl/fbc_axi_return.sv",
    "rtl/fbc_axi_write.sv",
    "rtl/fbc_reg_field.sv",
    "rtl/fbc_reg_front.sv",
    "rtl/fbc_reg_block.sv",
    "rtl/fbc_wb_stats.sv",
    "rtl/fbc_wb_packer.sv",
    "rtl/fbc_wb_writer.sv",
    "rtl/fbc_wb_encoder.sv",
    "rtl/tapir_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tapir_fbc_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/fbc_dec_tb_memory.sv",
      "tb/fbc_dec_tb_pix_sink.sv",
      "tb/tapir_fbc_tb_axi.sv",
      "tb/tapir_fbc_tb_reg_master.sv",
      "tb/tapir_fbc_tb_wb_source.sv",
      "tb/tapir_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=errors",
      "+test=cross4k",
      "+test=stalls",
      "+test=wb_stall",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fbc_dec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tapir_fbc/config.mk",
    "sdc": [
      "constraints/tapir_fbc.func.sdc"
    ]
  },
  "goal": {
    "figure": "sb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}