#!/usr/bin/env bash
# Unit benches of the capsule builder, segment walker and register file (Verilator, and Icarus for the reset check)
# Usage: tests/unit/control_a/run.sh [bench ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/control_a
out_dir=${BUILD_DIR:-$root/build/control_a}/unit
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-600}

rtl=${RTL_DIR:-$root/rtl}

for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

common=(
  "$rtl/ntw_pkg.sv"
  "$rtl/ntw_round_robin.sv"
  "$rtl/ntw_clock_gate.sv"
  "$bench_dir/icg_model.sv"
)

regs_sources="$rtl/ntw_sram_64x256.sv $rtl/models/fakeram7_64x256.sv $rtl/ntw_regs.sv"
declare -A sources=(
  [tb_capsule_builder]="$rtl/ntw_capsule_builder.sv"
  [tb_segment_walker]="$rtl/ntw_segment_walker.sv"
  [tb_regs]="$regs_sources"
  [tb_reset_state]="$rtl/ntw_capsule_builder.sv $rtl/ntw_segment_walker.sv $regs_sources"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_capsule_builder tb_segment_walker tb_regs tb_reset_state)
fi

status=0
for bench in "${benches[@]}"; do
  [ -n "${sources[$bench]:-}" ] || { echo "FAIL: unknown bench $bench" >&2; exit 1; }
  for file in ${common[@]} ${sources[$bench]} "$bench_dir/$bench.sv"; do
    [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
  done
  mkdir -p "$out_dir/$bench"
  log=$out_dir/$bench/run.log

  # the reset check needs four states, so it runs on Icarus; the others run on Verilator
  if [ "$bench" = tb_reset_state ]; then
    if ! iverilog -g2012 -o "$out_dir/$bench/sim" "${common[@]}" ${sources[$bench]} "$bench_dir/$bench.sv" \
         > "$out_dir/$bench/build.log" 2>&1; then
      echo "FAIL $bench: build, see $out_dir/$bench/build.log"
      status=1
      continue
    fi
    set +e
    timeout "$time_limit" vvp -n "$out_dir/$bench/sim" > "$log" 2>&1
    code=$?
    set -e
  else
    # the benches drive and sample with nonblocking assignments, so width and multiple-driver lint stays quiet
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN \
         --top-module "$bench" -Mdir "$out_dir/$bench/obj" \
         "${common[@]}" ${sources[$bench]} "$bench_dir/$bench.sv" > "$out_dir/$bench/build.log" 2>&1; then
      echo "FAIL $bench: build, see $out_dir/$bench/build.log"
      status=1
      continue
    fi
    set +e
    timeout "$time_limit" "$out_dir/$bench/obj/V$bench" +verilator+seed+${SEED:-1} > "$log" 2>&1
    code=$?
    set -e
  fi
  grep -v -E "^- |^$|finish called" "$log" | head -40
  if [ $code -ne 0 ] || ! grep -q "^PASS $bench" "$log" || grep -q -E "^(ERROR|FAIL)|%Error" "$log"; then
    echo "FAIL $bench (exit $code), see $log"
    status=1
  fi
done
exit $status
