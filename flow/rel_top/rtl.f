rtl/rel_pkg.sv
rtl/rel_clock_buffer.sv
rtl/rel_clock_mux.sv
rtl/rel_clock_div.sv
rtl/rel_reset_sync.sv
rtl/rel_reset_edge.sv
rtl/rel_sync.sv
rtl/rel_pulse_cross.sv
rtl/rel_frame.sv
rtl/rel_request_xbar.sv
rtl/rel_return_xbar.sv
rtl/rel_ram_bitmap.sv
rtl/rel_ram_context.sv
rtl/rel_ram_wheel.sv
rtl/rel_prefix_and.sv
rtl/rel_window_slide.sv
rtl/rel_slot_search.sv
rtl/rel_arm_queue.sv
rtl/rel_wheel.sv
rtl/rel_bank_arbiter.sv
rtl/rel_bank.sv
rtl/rel_send_path.sv
rtl/rel_retx_arbiter.sv
rtl/rel_counters.sv
rtl/rel_regfile.sv
rtl/rel_capture.sv
rtl/rel_async_fifo.sv
rtl/rel_event_check.sv
rtl/rel_record_builder.sv
rtl/rel_record_out.sv
rtl/rel_path_table.sv
rtl/rel_port.sv
rtl/rel_top.sv
