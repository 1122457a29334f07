#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/demapper}/demapper
vectors=${VECTORS:-$root/tests/cases/demapper}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/gold_sequence.sv $root/rtl/demapper_planner.sv
     $root/rtl/demapper_scrambler.sv $root/rtl/demapper_llr.sv $root/rtl/demapper.sv"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module demapper $rtl "$root/tests/units/demapper/clock_gate_cell.sv"
verilator --binary --timing -j 2 -Wno-fatal --top-module demapper_tb -Mdir "$build" \
  $rtl "$root/tests/units/demapper/clock_gate_cell.sv" "$root/tests/units/demapper/demapper_tb.sv" > "$build/build.log"
"$build/Vdemapper_tb" +vectors="$vectors" "$@" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
