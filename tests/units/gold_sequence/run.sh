#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/dmrs_generator}/gold_sequence
vectors=${VECTORS:-$root/tests/cases/dmrs_generator/gold_sequence.txt}
mkdir -p "$build"
verilator --lint-only -Wall "$root/rtl/gold_sequence.sv"
verilator --lint-only -Wall "$root/rtl/gold_sequence_pair.sv"
verilator --binary --timing -j 2 -Wno-fatal \
  --top-module gold_sequence_tb -Mdir "$build" \
  "$root/rtl/gold_sequence.sv" "$root/rtl/gold_sequence_pair.sv" "$root/tests/units/gold_sequence/gold_sequence_tb.sv" > "$build/build.log"
"$build/Vgold_sequence_tb" +vectors="$vectors" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
