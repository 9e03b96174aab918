#!/bin/sh
# unit testbench of rel_bank on Verilator; pass +break_model to see the checker fail
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-/tmp/rel_bank_unit}
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --Mdir "$build" --top-module tb_rel_bank -o tb \
  "$root/rtl/rel_pkg.sv" \
  "$root/rtl/rel_arm_queue.sv" \
  "$root/rtl/rel_bank_arbiter.sv" \
  "$root/rtl/rel_prefix_and.sv" \
  "$root/rtl/rel_window_slide.sv" \
  "$root/rtl/rel_slot_search.sv" \
  "$root/rtl/rel_wheel.sv" \
  "$root/rtl/rel_ram_bitmap.sv" \
  "$root/rtl/rel_ram_context.sv" \
  "$root/rtl/rel_ram_wheel.sv" \
  "$root/rtl/rel_bank.sv" \
  "$root/rtl/macros/fakeram_256x128.sv" \
  "$root/rtl/macros/fakeram_256x64.sv" \
  "$root/rtl/macros/fakeregfile_128x64.sv" \
  "$root/tests/unit/bank/tb_rel_bank.sv" > "$build.log"
"$build/tb" "$@"
