#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell
work=${TMPDIR:-/tmp}/rel_port_unit.$$
seed=${1:-1}
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
test -f "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" || { echo "FAIL: ASAP7 cell models not found"; exit 1; }
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

# Icarus has neither $past nor concurrent assertions, so it runs only the immediate ones
iverilog -g2012 -gsupported-assertions -o "$work/sim" -s tb_rel_port \
  "$rtl/rel_pkg.sv" \
  "$rtl/rel_sync.sv" \
  "$rtl/rel_reset_edge.sv" \
  "$rtl/rel_reset_sync.sv" \
  "$rtl/rel_clock_mux.sv" \
  "$rtl/rel_clock_buffer.sv" \
  "$rtl/rel_async_fifo.sv" \
  "$rtl/rel_capture.sv" \
  "$rtl/rel_record_out.sv" \
  "$rtl/rel_pulse_cross.sv" \
  "$rtl/rel_event_check.sv" \
  "$rtl/rel_record_builder.sv" \
  "$rtl/rel_path_table.sv" \
  "$rtl/rel_port.sv" \
  "$here/lvt_cells.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$here/tb_rel_port.sv"

vvp -n "$work/sim" "+seed=$seed" | tee "$work/log"
grep -q '^PASS$' "$work/log"
