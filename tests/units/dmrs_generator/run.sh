#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/dmrs_generator}/dmrs_generator
vectors=${VECTORS:-$root/tests/cases/dmrs_generator/references.txt}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/clock_gate.sv $root/rtl/gold_sequence_pair.sv $root/rtl/dmrs_generator_phi_table.sv
  $root/rtl/dmrs_generator_unit_table.sv $root/rtl/dmrs_generator_setup.sv $root/rtl/dmrs_generator_stream.sv
  $root/rtl/dmrs_generator.sv"
python3 "$root/tests/units/dmrs_generator/check_tables.py"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module dmrs_generator \
  $rtl "$root/tests/units/dmrs_generator/ICGx1_ASAP7_75t_R.sv"
verilator --binary --timing -j 2 -Wno-fatal --top-module dmrs_generator_tb -Mdir "$build" \
  $rtl "$root/tests/units/dmrs_generator/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/units/dmrs_generator/dmrs_generator_tb.sv" > "$build/build.log" 2>&1
"$build/Vdmrs_generator_tb" +vectors="$vectors" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
