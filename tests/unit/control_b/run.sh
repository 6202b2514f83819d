#!/usr/bin/env bash
# Unit benches of the slot table, R2T intake, issue scheduler and read sequencer (Icarus reset check, Verilator)
# Usage: tests/unit/control_b/run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/control_b
out_dir=${OUT_DIR:-$root/build/control_b/unit}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-900}
rtl=${RTL_DIR:-$root/rtl}

command -v verilator > /dev/null || { echo "FAIL: verilator not found" >&2; exit 1; }
command -v vvp > /dev/null || { echo "FAIL: vvp not found" >&2; exit 1; }

sources=(
  "$rtl/ntw_pkg.sv"
  "$rtl/ntw_clock_gate.sv"
  "$bench_dir/icg_model.sv"
  "$rtl/ntw_sram_256x128.sv"
  "$bench_dir/fakeram_256x128_model.sv"
  "$rtl/ntw_round_robin_64.sv"
  "$rtl/ntw_r2t_intake.sv"
  "$rtl/ntw_slot_table.sv"
  "$rtl/ntw_issue_scheduler.sv"
  "$rtl/ntw_read_sequencer.sv"
  "$bench_dir/tb_control_core.sv"
)
for file in "${sources[@]}" "$bench_dir/tb_control_core_tests.svh"; do
  [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
done

# four-state reset check on Icarus
command -v iverilog > /dev/null || { echo "FAIL: iverilog not found" >&2; exit 1; }
reset_sources=("${sources[@]:0:${#sources[@]}-1}" "$bench_dir/tb_reset_state.sv")
[ -f "$bench_dir/tb_reset_state.sv" ] || { echo "FAIL: missing $bench_dir/tb_reset_state.sv" >&2; exit 1; }
mkdir -p "$out_dir/tb_reset_state"
if ! iverilog -g2012 -o "$out_dir/tb_reset_state/sim" "${reset_sources[@]}" > "$out_dir/tb_reset_state/build.log" 2>&1; then
  echo "FAIL tb_reset_state: build, see $out_dir/tb_reset_state/build.log"
  exit 1
fi
set +e
timeout "$time_limit" vvp -n "$out_dir/tb_reset_state/sim" > "$out_dir/tb_reset_state/run.log" 2>&1
code=$?
set -e
grep -E "^(PASS|FAIL|ERROR)" "$out_dir/tb_reset_state/run.log" | head -20
if [ $code -ne 0 ] || ! grep -q "^PASS tb_reset_state" "$out_dir/tb_reset_state/run.log"; then
  echo "FAIL tb_reset_state (exit $code), see $out_dir/tb_reset_state/run.log"
  exit 1
fi

bench=tb_control_core
mkdir -p "$out_dir/$bench"
log=$out_dir/$bench/run.log

# the bench drives with nonblocking assignments and queues, so width lint stays quiet
if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN \
     --top-module "$bench" -I"$bench_dir" -Mdir "$out_dir/$bench/obj" "${sources[@]}" \
     > "$out_dir/$bench/build.log" 2>&1; then
  echo "FAIL $bench: build, see $out_dir/$bench/build.log"
  exit 1
fi

set +e
timeout "$time_limit" "$out_dir/$bench/obj/V$bench" > "$log" 2>&1
code=$?
set -e
grep -E "^(TEST|PASS|FAIL|ERROR|  )|%Error|Assertion" "$log" | head -80
if [ $code -ne 0 ] || ! grep -q "^PASS $bench" "$log" || grep -q -E "^(ERROR|FAIL)|%Error" "$log"; then
  echo "FAIL $bench (exit $code), see $log"
  exit 1
fi
echo "PASS $bench"
