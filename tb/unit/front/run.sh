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

# Compile one bench into its own folder with the kit's cell models
build_bench() {
  local dir=$1
  local top=$2
  shift 2
  echo "building $dir"
  mkdir -p "$build/$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --top "$top" -Mdir "$build/$dir" -o sim -j 2 \
      "$rtl/venc_pkg.sv" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$@" \
      > "$build/$dir/build.log" 2>&1; then
    echo "FAIL $dir does not build (see $build/$dir/build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench and judge its last verdict line
run_bench() {
  local dir=$1
  local name=$2
  shift 2
  local log="$build/$dir/$name.log"
  echo "running $dir $name"
  timeout 300 "$build/$dir/sim" "$@" > "$log" 2>&1
  if [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" "$log"; then
    echo "pass $dir $name"
    passed=$((passed + 1))
  else
    echo "FAIL $dir $name"
    grep -m 10 "ERROR\|%Error\|Assertion" "$log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log"
}

# Through-bus stage
if build_bench thru venc_thru_tb "$rtl/venc_thru.sv" "$bench/venc_thru_tb.sv"; then
  run_bench thru random
fi

# Input unit
if build_bench input venc_input_tb "$rtl/venc_clock_gate.sv" "$rtl/venc_input_sad.sv" \
    "$rtl/venc_input_slots.sv" "$rtl/venc_input.sv" "$bench/venc_input_tb.sv"; then
  run_bench input random
  run_bench input stalls +stalls
  run_bench input skips +skips
  run_bench input full +full
fi

# Control unit and neighbour arbiter
ctrl_files=("$rtl/venc_clock_gate.sv" "$rtl/venc_ctrl.sv" "$bench/venc_ctrl_tb.sv")
if build_bench ctrl venc_ctrl_tb "$rtl/venc_ctrl_nbr_arbiter.sv" "${ctrl_files[@]}"; then
  run_bench ctrl sequence
  run_bench ctrl arbiter +arbiter
fi

# Host interface with the control unit behind it, from random start states
if build_bench host venc_host_tb --x-assign unique --x-initial unique \
    "$rtl/venc_clock_gate.sv" "$rtl/venc_sync.sv" "$rtl/venc_reset_sync.sv" \
    "$rtl/venc_host_regs.sv" "$rtl/venc_host_core.sv" "$rtl/venc_host.sv" \
    "$rtl/venc_ctrl_nbr_arbiter.sv" "$rtl/venc_ctrl.sv" "$bench/venc_host_tb.sv"; then
  for seed in 1 2 3; do
    run_bench host "seed$seed" +verilator+rand+reset+2 +verilator+seed+$seed
  done
fi

# Break the same-address rule in a copy and expect the arbiter's assertion
broken=$build/broken_rtl
mkdir -p "$broken"
sed 's/^  assign wr_conflict = .*/  assign wr_conflict = 1'"'"'b0;/' \
  "$rtl/venc_ctrl_nbr_arbiter.sv" > "$broken/venc_ctrl_nbr_arbiter.sv"
if cmp -s "$rtl/venc_ctrl_nbr_arbiter.sv" "$broken/venc_ctrl_nbr_arbiter.sv"; then
  echo "FAIL the broken arbiter copy is unchanged"
  failed=$((failed + 1))
elif build_bench ctrl_broken venc_ctrl_tb "$broken/venc_ctrl_nbr_arbiter.sv" "${ctrl_files[@]}"; then
  echo "running ctrl_broken arbiter, expecting the assertion"
  timeout 300 "$build/ctrl_broken/sim" +arbiter > "$build/ctrl_broken/arbiter.log" 2>&1
  if grep -q "venc_ctrl_nbr_arbiter: write and read of address" "$build/ctrl_broken/arbiter.log"; then
    echo "pass ctrl_broken arbiter: assertion fired"
    passed=$((passed + 1))
  else
    echo "FAIL ctrl_broken arbiter: assertion did not fire"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
