{
  "top": "rel_port",
  "files": [
    "rtl/rel_pkg.sv",
    "rtl/rel_async_fifo.sv",
    "rtl/rel_capture.sv",
    "rtl/rel_clock_buffer.sv",
    "rtl/rel_clock_mux.sv",
    "rtl/rel_event_check.sv",
    "rtl/rel_path_table.sv",
    "rtl/rel_port.sv",
    "rtl/rel_pulse_cross.sv",
    "rtl/rel_record_builder.sv",
    "rtl/rel_record_out.sv",
    "rtl/rel_reset_edge.sv",
    "rtl/rel_reset_sync.sv",
    "rtl/rel_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_fclk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rel_tb",
    "files": [
      "rtl/rel_arm_queue.sv",
      "rtl/rel_bank.sv",
      "rtl/rel_bank_arbiter.sv",
      "rtl/rel_clock_div.sv",
      "rtl/rel_counters.sv",
      "rtl/rel_frame.sv",
      "rtl/rel_prefix_and.sv",
      "rtl/rel_ram_bitmap.sv",
      "rtl/rel_ram_context.sv",
      "rtl/rel_ram_wheel.sv",
      "rtl/rel_regfile.sv",
      "rtl/rel_request_xbar.sv",
      "rtl/rel_return_xbar.sv",
      "rtl/rel_retx_arbiter.sv",
      "rtl/rel_send_path.sv",
      "rtl/rel_slot_search.sv",
      "rtl/rel_top.sv",
      "rtl/rel_wheel.sv",
      "rtl/rel_window_slide.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/rel_model_pkg.sv",
      "tb/rel_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_port[0].u_port",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=window",
      "+test=bypass",
      "+test=nack",
      "+test=wheel",
      "+test=burst",
      "+test=resets",
      "+test=core_reset",
      "+test=reset_rows",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload",
      "+test=races +keep_going"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rel_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rel_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
