{
  "top": "rel_top",
  "files": [
    "rtl/rel_pkg.sv",
    "rtl/rel_arm_queue.sv",
    "rtl/rel_async_fifo.sv",
    "rtl/rel_bank.sv",
    "rtl/rel_bank_arbiter.sv",
    "rtl/rel_capture.sv",
    "rtl/rel_clock_buffer.sv",
    "rtl/rel_clock_div.sv",
    "rtl/rel_clock_mux.sv",
    "rtl/rel_counters.sv",
    "rtl/rel_event_check.sv",
    "rtl/rel_frame.sv",
    "rtl/rel_path_table.sv",
    "rtl/rel_port.sv",
    "rtl/rel_prefix_and.sv",
    "rtl/rel_pulse_cross.sv",
    "rtl/rel_ram_bitmap.sv",
    "rtl/rel_ram_context.sv",
    "rtl/rel_ram_wheel.sv",
    "rtl/rel_record_builder.sv",
    "rtl/rel_record_out.sv",
    "rtl/rel_regfile.sv",
    "rtl/rel_request_xbar.sv",
    "rtl/rel_reset_edge.sv",
    "rtl/rel_reset_sync.sv",
    "rtl/rel_return_xbar.sv",
    "rtl/rel_retx_arbiter.sv",
    "rtl/rel_send_path.sv",
    "rtl/rel_slot_search.sv",
    "rtl/rel_sync.sv",
    "rtl/rel_top.sv",
    "rtl/rel_wheel.sv",
    "rtl/rel_window_slide.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rel_tb",
    "files": [
      "tb/rel_model_pkg.sv",
      "tb/rel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rel_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rel_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_event_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
