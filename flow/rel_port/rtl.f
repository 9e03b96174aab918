rtl/rel_pkg.sv
rtl/rel_clock_mux.sv
rtl/rel_clock_buffer.sv
rtl/rel_reset_sync.sv
rtl/rel_reset_edge.sv
rtl/rel_sync.sv
rtl/rel_async_fifo.sv
rtl/rel_pulse_cross.sv
rtl/rel_capture.sv
rtl/rel_event_check.sv
rtl/rel_record_builder.sv
rtl/rel_record_out.sv
rtl/rel_path_table.sv
rtl/rel_port.sv
