#!/usr/bin/env bash
# Unit benches of the front units, in the simulator that signoff uses
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=$root/rtl
bench=$root/tb/unit/front
passed=0
failed=0

# Compile one bench with the kit's cell models
build_bench() {
  local top=$1
  shift
  echo "building $top"
  mkdir -p "$build/$top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --top "$top" -Mdir "$build/$top" -j 2 \
      "$rtl/venc_pkg.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$@" \
      > "$build/$top/build.log" 2>&1; then
    echo "FAIL $top does not build (see $build/$top/build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench and judge its last line
run_bench() {
  local top=$1
  local name=$2
  shift 2
  local log="$build/$top/$name.log"
  echo "running $top $name"
  timeout 300 "$build/$top/V$top" "$@" > "$log" 2>&1
  if [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" "$log"; then
    echo "pass $top $name"
    passed=$((passed + 1))
  else
    echo "FAIL $top $name"
    grep -m 10 "ERROR\|%Error\|Assertion" "$log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log"
}

if build_bench venc_thru_tb "$rtl/venc_thru.sv" "$bench/venc_thru_tb.sv"; then
  run_bench venc_thru_tb random
fi

if build_bench venc_input_tb "$rtl/venc_clock_gate.sv" "$rtl/venc_input_sad.sv" \
    "$rtl/venc_input_slots.sv" "$rtl/venc_input.sv" "$bench/venc_input_tb.sv"; then
  run_bench venc_input_tb random
  run_bench venc_input_tb stalls +stalls
  run_bench venc_input_tb skips +skips
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
