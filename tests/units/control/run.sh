#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/control}/bench
vectors=${VECTORS:-$root/tests/cases/control/descriptors.txt}
mkdir -p "$build"
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/bit_synchronizer.sv $root/rtl/reset_synchronizer.sv $root/rtl/reset_bypass.sv \
  $root/rtl/clock_gate.sv $root/rtl/sram_256x64.sv $root/rtl/macros/fakeram_256x64.sv \
  $root/rtl/apb_interface.sv $root/rtl/control_registers.sv"
cells="$root/tests/units/control/clock_gate_cell.sv $root/tests/units/control/reset_bypass_cell.sv"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module control_registers \
  $rtl $cells
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module apb_interface \
  $rtl $cells
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module control_tb -Mdir "$build" \
  $rtl $cells "$root/tests/units/control/control_tb.sv" > "$build/build.log"
"$build/Vcontrol_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$vectors" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"

# Slot sequencer
sequencer_vectors=${SEQUENCER_VECTORS:-$root/tests/cases/control/sequencer.txt}
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module slot_sequencer \
  "$root/rtl/bluebottle_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/slot_sequencer.sv" "$root/tests/units/control/clock_gate_cell.sv"
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module sequencer_tb -Mdir "$build/sequencer" \
  "$root/rtl/bluebottle_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/slot_sequencer.sv" \
  "$root/tests/units/control/clock_gate_cell.sv" "$root/tests/units/control/sequencer_tb.sv" > "$build/sequencer_build.log"
"$build/sequencer/Vsequencer_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$sequencer_vectors" | tee "$build/sequencer_run.log"
grep -q "^PASS" "$build/sequencer_run.log"
