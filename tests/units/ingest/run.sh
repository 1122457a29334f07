#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/ingest}/bench
vectors=${VECTORS:-$root/tests/cases/ingest/beats.txt}
mkdir -p "$build"
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_256x256.sv \
  $root/rtl/macros/fakeram7_256x256.sv $root/rtl/ingest.sv $root/rtl/grid_memory.sv"
cell="$root/tests/units/control/clock_gate_cell.sv"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module ingest $rtl $cell
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module ingest_tb -Mdir "$build" \
  $rtl $cell "$root/tests/units/ingest/ingest_tb.sv" > "$build/build.log"
"$build/Vingest_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$vectors" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"

# Front end as connected at the top
front="$root/rtl/bit_synchronizer.sv $root/rtl/reset_synchronizer.sv $root/rtl/reset_bypass.sv $root/rtl/sram_256x64.sv \
  $root/rtl/macros/fakeram_256x64.sv $root/rtl/apb_interface.sv $root/rtl/control_registers.sv $root/rtl/slot_sequencer.sv"
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module front_end_tb -Mdir "$build/front_end" \
  $rtl $front $cell "$root/tests/units/control/reset_bypass_cell.sv" "$root/tests/units/ingest/front_end_tb.sv" > "$build/front_end_build.log"
"$build/front_end/Vfront_end_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$vectors" | tee "$build/front_end_run.log"
grep -q "^PASS" "$build/front_end_run.log"
