#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/demapper}/demapper
vectors=${VECTORS:-$root/tests/cases/demapper}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/gold_sequence.sv $root/rtl/demapper_planner.sv
     $root/rtl/demapper_scrambler.sv $root/rtl/demapper_llr.sv $root/rtl/demapper.sv"
cell="$root/tests/units/demapper/clock_gate_cell.sv"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module demapper $rtl "$cell"
verilator --binary --timing -j 2 -Wno-fatal --top-module demapper_tb -Mdir "$build" \
  $rtl "$cell" "$root/tests/units/demapper/demapper_tb.sv" > "$build/build.log"

run() {
  name=$1
  shift
  echo "$name"
  "$build/Vdemapper_tb" "$@" > "$build/$name.log"
  grep -v "^-" "$build/$name.log"
  grep -q "^PASS" "$build/$name.log"
}

full="+symbol_percent=100 +context_percent=100 +consume_percent=100"
run random_flow +vectors="$vectors"
run full_rate +vectors="$vectors" $full
run slow_consumer +vectors="$vectors" +consume_percent=3
run reset_mid_traffic +vectors="$vectors" +reset_at=9000
run small_users +vectors="$vectors/small_users" $full
