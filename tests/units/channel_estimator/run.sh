#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/channel_estimator}
cases=$root/tests/cases/channel_estimator
seeds=${SEEDS:-"1 2"}

sources=(
  "$root/rtl/bluebottle_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_128x64.sv"
  "$root/rtl/macros/fakeram7_128x64.sv"
  "$root/rtl/channel_estimator_lane.sv"
  "$root/rtl/channel_estimator_noise.sv"
  "$root/rtl/channel_estimator_group.sv"
  "$root/rtl/channel_estimator.sv"
  "$root/tests/units/channel_estimator/icg_model.sv"
  "$root/tests/units/channel_estimator/channel_estimator_tb.sv"
)

# Every register starts from a random value
for lanes in 2 1; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module channel_estimator_tb -GANTENNA_LANES=$lanes \
    --Mdir "$out" -o channel_estimator_tb "${sources[@]}" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
done

status=0
for lanes in 2 1; do
  for folder in "$cases"/*/; do
    for seed in $seeds; do
      "$build/lanes$lanes/channel_estimator_tb" +case="${folder%/}" +seed=$seed \
        +verilator+rand+reset+2 +verilator+seed+$seed || status=1
    done
  done

  # A slow combiner, so jobs wait for estimate words
  "$build/lanes$lanes/channel_estimator_tb" +case="$cases/mixed_second" +release_wait=1500 +ahead=32 +stall=0 \
    +verilator+rand+reset+2 || status=1
  "$build/lanes$lanes/channel_estimator_tb" +case="$cases/small" +release_wait=2000 +ahead=100 +stall=0 \
    +verilator+rand+reset+2 || status=1

  # Reset in mid-traffic, then the whole case again
  for reset_at in 37 700; do
    "$build/lanes$lanes/channel_estimator_tb" +case="$cases/mixed" +seed=3 +reset_at=$reset_at \
      +verilator+rand+reset+2 +verilator+seed+3 || status=1
  done
done
exit $status
