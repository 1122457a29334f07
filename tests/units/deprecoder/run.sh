#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/deprecoder}
cases=${CASES:-$root/tests/cases/deprecoder}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/deprecoder_fifo.sv $root/rtl/deprecoder_twiddle.sv
  $root/rtl/deprecoder_butterfly.sv $root/rtl/deprecoder_engine.sv $root/rtl/deprecoder_twiddle_lane.sv
  $root/rtl/deprecoder_sweep_butterfly.sv $root/rtl/deprecoder_sweep_engine.sv $root/rtl/deprecoder_input.sv
  $root/rtl/deprecoder_readout.sv $root/rtl/deprecoder.sv $root/rtl/sram_128x64.sv
  $root/rtl/macros/fakeram7_128x64.sv $root/rtl/clock_gate.sv"
bench="$root/tests/units/deprecoder/ICGx1_ASAP7_75t_R.sv $root/tests/units/deprecoder/deprecoder_tb.sv"
mkdir -p "$build"
status=0

# Build NAME PARAMETERS
build() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module deprecoder_tb $2 -Mdir "$build/$1" $rtl $bench > "$build/$1.build.log"
}

# Run BUILD LOG ARGUMENTS
run() {
  "$build/$1/Vdeprecoder_tb" $3 > "$build/$2.log"
  grep "^reset\|^PASS\|^FAIL\|^MISMATCH" "$build/$2.log" || true
  grep -q "^PASS" "$build/$2.log" || status=1
}

# Timed BUILD PACE SUFFIX CASE [BANKS]
timed() {
  run "$1" "$4.$3" "+vectors=$cases/$4.txt +pace=$2 +timing=$build/$4.$3.timing"
  python3 "$root/tests/units/deprecoder/check_timing.py" "$cases/$4.txt" "$build/$4.$3.timing" $2 $5 \
    > "$build/$4.$3.check" || status=1
  tail -1 "$build/$4.$3.check"
}

# one antenna lane: the sweep engine, a sample every four cycles
build lanes1 ""
run lanes1 every_size.lanes1 "+vectors=$cases/every_size.txt +backpressure=30"
run lanes1 pace_1.lanes1 "+vectors=$cases/random_mix.txt +pace=1 +backpressure=10"
run lanes1 reset.lanes1 "+vectors=$cases/back_to_back.txt +reset_at=4000 +backpressure=20"
for case in every_size back_to_back random_mix sustained_1 sustained_2 sustained_5 sustained_9 sustained_16; do
  timed lanes1 4 lanes1 $case
done

# two antenna lanes: the bank engine with three banks, a sample every two cycles
build lanes2 "-GANTENNA_LANES=2"
run lanes2 every_size.lanes2 "+vectors=$cases/every_size.txt +backpressure=30"
run lanes2 pace_1.lanes2 "+vectors=$cases/random_mix.txt +pace=1 +backpressure=10"
run lanes2 reset.lanes2 "+vectors=$cases/back_to_back.txt +reset_at=2600 +backpressure=20"
for case in every_size back_to_back random_mix sustained_1 sustained_2 sustained_5 sustained_9 sustained_16; do
  timed lanes2 2 lanes2 $case
done

# the bank engine with two banks at two lanes
build banks2 "-GANTENNA_LANES=2 -GENGINE_BANKS=2"
for case in every_size sustained_16; do
  timed banks2 2 banks2 $case 2
done
exit $status
