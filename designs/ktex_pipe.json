{
  "top": "ktex_pipe",
  "files": [
    "rtl/ktex_pkg.sv",
    "rtl/ktex_sync.sv",
    "rtl/ktex_clock_gate.sv",
    "rtl/ktex_texel_ram.sv",
    "rtl/ktex_view_ram.sv",
    "rtl/ktex_input_fifo.sv",
    "rtl/ktex_view_table.sv",
    "rtl/ktex_address_map.sv",
    "rtl/ktex_clamp_siting.sv",
    "rtl/ktex_bank_mapper.sv",
    "rtl/ktex_bank_conflict.sv",
    "rtl/ktex_tag_array.sv",
    "rtl/ktex_tag_stage.sv",
    "rtl/ktex_wait_queue.sv",
    "rtl/ktex_domain_handshake.sv",
    "rtl/ktex_miss_queue.sv",
    "rtl/ktex_fill_writer.sv",
    "rtl/ktex_texel_read.sv",
    "rtl/ktex_line_store.sv",
    "rtl/ktex_bilinear.sv",
    "rtl/ktex_matrix_regs.sv",
    "rtl/ktex_colour_convert.sv",
    "rtl/ktex_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ktex_tb",
    "files": [
      "rtl/ktex_reset_sync.sv",
      "rtl/ktex_reset_distribution.sv",
      "rtl/ktex_packet_decoder.sv",
      "rtl/ktex_request_distributor.sv",
      "rtl/ktex_fifo.sv",
      "rtl/ktex_result_gather.sv",
      "rtl/ktex_miss_arbiter.sv",
      "rtl/ktex_fill_distributor.sv",
      "rtl/ktex_top.sv",
      "tb/ktex_ref_pkg.sv",
      "tb/ktex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=conflicts",
      "+test=config",
      "+test=invalidate",
      "+test=slots",
      "+test=stereo",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_crossing"
    ],
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_32x46",
      "model": "models/fakeram_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ktex_pipe/config.mk",
    "sdc": [
      "constraints/ktex_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
