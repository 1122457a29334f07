#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/grid_memory}/bench
vectors=${VECTORS:-$root/tests/cases/grid_memory/requests.txt}
mkdir -p "$build"
rtl="$root/rtl/clock_gate.sv $root/rtl/sram_256x256.sv $root/rtl/macros/fakeram7_256x256.sv $root/rtl/grid_memory.sv"
cell="$root/tests/units/control/clock_gate_cell.sv"
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module grid_memory $rtl $cell
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module grid_memory_tb -Mdir "$build" \
  $rtl $cell "$root/tests/units/grid_memory/grid_memory_tb.sv" > "$build/build.log"
"$build/Vgrid_memory_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$vectors" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
