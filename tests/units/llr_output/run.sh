#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/llr_output}/llr_output
vectors=${VECTORS:-$root/tests/cases/demapper}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/macros/fakeram7_2048x39.sv
     $root/rtl/sram_2048x39.sv $root/rtl/llr_output.sv"
cell="$root/tests/units/demapper/clock_gate_cell.sv"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module llr_output $rtl "$cell"
verilator --binary --timing -j 2 -Wno-fatal --top-module llr_output_tb -Mdir "$build" \
  $rtl "$cell" "$root/tests/units/llr_output/llr_output_tb.sv" > "$build/build.log"

run() {
  name=$1
  shift
  echo "$name"
  "$build/Vllr_output_tb" "$@" > "$build/$name.log"
  grep -v "^-" "$build/$name.log"
  grep -q "^PASS" "$build/$name.log"
}

run random_ready +vectors="$vectors"
run long_stalls +vectors="$vectors" +stall_permille=20 +ready_percent=30
run full_rate +vectors="$vectors" +write_percent=100 +ready_percent=100 +stall_permille=0
run drain_from_full +vectors="$vectors" +burst=1 +write_percent=15
run reset_mid_traffic +vectors="$vectors" +reset_at=9000
run small_users +vectors="$vectors/small_users"
