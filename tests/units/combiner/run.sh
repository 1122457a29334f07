#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/combiner}
cases=$root/tests/cases/combiner
seeds=${SEEDS:-"0 1 2"}

sources=(
  "$root/rtl/bluebottle_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/reciprocal.sv"
  "$root/rtl/combiner_engine.sv"
  "$root/rtl/combiner_interleaved_engine.sv"
  "$root/rtl/combiner_multiplier.sv"
  "$root/rtl/combiner_weights.sv"
  "$root/rtl/combiner_stream.sv"
  "$root/rtl/combiner.sv"
  "$root/tests/units/combiner/clock_gate_cell.sv"
  "$root/tests/units/combiner/combiner_tb.sv"
)

for lanes in 2 1; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module combiner_tb -GANTENNA_LANES=$lanes \
    --Mdir "$out" -o combiner_tb "${sources[@]}" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
done

status=0
for lanes in 2 1; do
  for folder in "$cases"/*/; do
    for run in $seeds reset; do
      if [ "$run" = reset ]; then
        arguments=(+seed=1 +reset_at=300)
      else
        arguments=(+seed="$run")
      fi
      log=$("$build/lanes$lanes/combiner_tb" +case="${folder%/}" "${arguments[@]}" 2>&1) || status=1
      echo "$log" | grep -v '^- ' | tail -12
      echo "$log" | grep -q '^PASS' || status=1
    done
  done
done
exit $status
