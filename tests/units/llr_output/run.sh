#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/llr_output}/llr_output
vectors=${VECTORS:-$root/tests/cases/demapper}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/macros/fakeram7_2048x39.sv
     $root/rtl/sram_2048x39.sv $root/rtl/llr_output.sv"
demapper="$root/rtl/gold_sequence.sv $root/rtl/demapper_planner.sv $root/rtl/demapper_scrambler.sv
          $root/rtl/demapper_llr.sv $root/rtl/demapper.sv"
cell="$root/tests/units/demapper/clock_gate_cell.sv"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module llr_output $rtl "$cell"
verilator --binary --timing -j 2 -Wno-fatal --top-module llr_output_tb -Mdir "$build/unit" \
  $rtl "$cell" "$root/tests/units/llr_output/llr_output_tb.sv" > "$build/unit_build.log"
verilator --binary --timing -j 2 -Wno-fatal --top-module chain_tb -Mdir "$build/chain" \
  $rtl $demapper "$cell" "$root/tests/units/llr_output/chain_tb.sv" > "$build/chain_build.log"

run() {
  name=$1
  binary=$2
  shift 2
  echo "$name"
  "$binary" "$@" > "$build/$name.log"
  grep -v "^-" "$build/$name.log"
  grep -q "^PASS" "$build/$name.log"
}

unit="$build/unit/Vllr_output_tb"
run random_ready "$unit" +vectors="$vectors"
run long_stalls "$unit" +vectors="$vectors" +stall_permille=20 +ready_percent=30
run full_rate "$unit" +vectors="$vectors" +write_percent=100 +ready_percent=100 +stall_permille=0
run drain_from_full "$unit" +vectors="$vectors" +burst=1 +write_percent=15
run reset_mid_traffic "$unit" +vectors="$vectors" +reset_at=9000
run small_users "$unit" +vectors="$vectors/small_users"

# Both units together, from the model's symbols to its beats
chain="$build/chain/Vchain_tb"
run chain "$chain" +vectors="$vectors"
run chain_full_rate "$chain" +vectors="$vectors" +ready_percent=100
