#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/bluebottle_build/deprecoder}
cases=${CASES:-$root/tests/cases/deprecoder}
rtl="$root/rtl/bluebottle_pkg.sv $root/rtl/deprecoder_fifo.sv $root/rtl/deprecoder_twiddle.sv
  $root/rtl/deprecoder_butterfly.sv $root/rtl/deprecoder_engine.sv $root/rtl/deprecoder_input.sv
  $root/rtl/deprecoder_readout.sv $root/rtl/deprecoder.sv $root/rtl/sram_128x64.sv
  $root/rtl/macros/fakeram7_128x64.sv $root/rtl/clock_gate.sv"
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module deprecoder_tb -Mdir "$build/obj" \
  $rtl "$root/tests/units/deprecoder/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/units/deprecoder/deprecoder_tb.sv" > "$build/build.log"

status=0
"$build/obj/Vdeprecoder_tb" +vectors="$cases/every_size.txt" +backpressure=30 > "$build/every_size.log"
grep "^PASS\|^FAIL\|^MISMATCH" "$build/every_size.log"
grep -q "^PASS" "$build/every_size.log" || status=1

"$build/obj/Vdeprecoder_tb" +vectors="$cases/random_mix.txt" +pace=1 +backpressure=10 > "$build/pace_1.log"
grep "^PASS\|^FAIL\|^MISMATCH" "$build/pace_1.log"
grep -q "^PASS" "$build/pace_1.log" || status=1

"$build/obj/Vdeprecoder_tb" +vectors="$cases/back_to_back.txt" +reset_at=2600 +backpressure=20 \
  > "$build/reset.log"
grep "^reset\|^PASS\|^FAIL\|^MISMATCH" "$build/reset.log"
grep -q "^PASS" "$build/reset.log" || status=1

for case in every_size back_to_back random_mix sustained_1 sustained_2 sustained_5 sustained_9 sustained_16; do
  "$build/obj/Vdeprecoder_tb" +vectors="$cases/$case.txt" +timing="$build/$case.timing" > "$build/$case.log"
  grep "^PASS\|^FAIL\|^MISMATCH" "$build/$case.log"
  grep -q "^PASS" "$build/$case.log" || status=1
  python3 "$root/tests/units/deprecoder/check_timing.py" "$cases/$case.txt" "$build/$case.timing" \
    > "$build/$case.check" || status=1
  tail -3 "$build/$case.check"
done

# two register-file banks
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module deprecoder_tb -GENGINE_BANKS=2 -Mdir "$build/obj2" \
  $rtl "$root/tests/units/deprecoder/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/units/deprecoder/deprecoder_tb.sv" > "$build/build2.log"
for case in every_size sustained_16; do
  "$build/obj2/Vdeprecoder_tb" +vectors="$cases/$case.txt" +timing="$build/$case.timing2" > "$build/$case.log2"
  grep "^PASS\|^FAIL\|^MISMATCH" "$build/$case.log2"
  grep -q "^PASS" "$build/$case.log2" || status=1
  python3 "$root/tests/units/deprecoder/check_timing.py" "$cases/$case.txt" "$build/$case.timing2" 2 \
    > "$build/$case.check2" || status=1
  tail -1 "$build/$case.check2"
done
exit $status
