{
  "top": "dcmp_top",
  "files": [
    "rtl/common/dcmp_sram.sv",
    "rtl/common/dcmp_clock_gate.sv",
    "rtl/common/dcmp_sync.sv",
    "rtl/common/dcmp_reset_sync.sv",
    "rtl/slice/dcmp_input_fifo.sv",
    "rtl/slice/dcmp_word_router.sv",
    "rtl/slice/dcmp_table_expand.sv",
    "rtl/slice/dcmp_table_builder.sv",
    "rtl/slice/dcmp_lane.sv",
    "rtl/slice/dcmp_lane_control.sv",
    "rtl/slice/dcmp_stream_control.sv",
    "rtl/slice/dcmp_mbist.sv",
    "rtl/slice/dcmp_token_sequencer.sv",
    "rtl/slice/dcmp_literal_buffer.sv",
    "rtl/slice/dcmp_copy_engine.sv",
    "rtl/slice/dcmp_history.sv",
    "rtl/slice/dcmp_line_buffer.sv",
    "rtl/slice/dcmp_back.sv",
    "rtl/slice/dcmp_slice.sv",
    "rtl/top/dcmp_queue_hold.sv",
    "rtl/top/dcmp_async_fifo.sv",
    "rtl/top/dcmp_apb_regs.sv",
    "rtl/top/dcmp_dispatch.sv",
    "rtl/top/dcmp_axi_read.sv",
    "rtl/top/dcmp_axi_write.sv",
    "rtl/top/dcmp_mbist_control.sv",
    "rtl/top/dcmp_tap.sv",
    "rtl/top/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_axi_memory.sv",
      "tb/dcmp_axi_checker.sv",
      "tb/dcmp_apb_checker.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=mix",
      "+test=virus",
      "+test=errors",
      "+test=short",
      "+test=latency",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=jtag +verilator+rand+reset+2",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=96",
      "+test=dispatch",
      "+test=queue_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp/decoder.py",
  "macros": [
    "fakeram_256x64",
    "dcmp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcmp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mix_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}