#!/usr/bin/env bash
# Unit benches of the port, crossing and digest modules; Icarus Verilog, no make.
# Usage: tests/unit/ports/run.sh [bench ...]   (default: every bench)
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/ports/unit"
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

declare -A sources
sources[crc32c]="tests/unit/ports/crc32c_tb.sv rtl/ntw_crc32c_update.sv"
gate="rtl/ntw_clock_gate.sv tests/unit/control_a/icg_model.sv"
sources[async_fifo]="tests/unit/ports/async_fifo_tb.sv rtl/ntw_sync.sv rtl/ntw_reset_sync.sv $gate rtl/ntw_async_fifo.sv"
sources[landing_fifo]="rtl/ntw_pkg.sv tests/unit/ports/landing_fifo_tb.sv rtl/ntw_sync.sv rtl/ntw_reset_sync.sv $gate
  rtl/ntw_sram_2c_128x64.sv rtl/models/fakeregfile_128x64.sv rtl/ntw_landing_fifo.sv"
sources[net_port]="rtl/ntw_pkg.sv tests/unit/ports/net_port_tb.sv rtl/ntw_sync.sv rtl/ntw_reset_sync.sv rtl/ntw_async_fifo.sv $gate
  rtl/ntw_sram_2c_64x64.sv rtl/models/fakeregfile_64x64.sv rtl/ntw_pdu_fifo.sv rtl/ntw_crc32c_update.sv rtl/ntw_net_port.sv"
sources[host_port]="rtl/ntw_pkg.sv tests/unit/ports/host_port_tb.sv rtl/ntw_sync.sv rtl/ntw_reset_sync.sv rtl/ntw_async_fifo.sv $gate
  rtl/ntw_sram_2c_128x64.sv rtl/models/fakeregfile_128x64.sv rtl/ntw_landing_fifo.sv rtl/ntw_host_port.sv"
sources[reg_port]="tests/unit/ports/reg_port_tb.sv rtl/ntw_sync.sv rtl/ntw_reset_sync.sv rtl/ntw_reg_port.sv"

# The crossing runs of async_fifo model the AR and R2T entry paths at the bounds that the constraints give them
declare -A plusargs
for fifo in r2t:u_net_port.r2t_fifo ar:u_host_port.ar_fifo; do
  name=${fifo%%:*}
  cells=${fifo#*:}
  bound=$(sed -n -E "s/^set_max_delay -ignore_clock_latency ([0-9]+) -from \[get_cells ${cells//./\\.}\.g_entry\*\.value\*\] .*/\1/p" \
    constraints/crossings.sdc)
  if [[ "$bound" =~ ^[0-9]+$ ]]; then
    plusargs[async_fifo]+=" +${name}_entry_bound_ps=$bound"
  else
    echo "no single entry bound for the $name FIFO in constraints/crossings.sdc"
  fi
done

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(crc32c async_fifo landing_fifo net_port host_port reg_port)
fi

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "FAIL $bench: no such bench"
    failed=1
    continue
  fi
  log="$out/$bench.log"
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" ${sources[$bench]} >"$log" 2>&1; then
    echo "FAIL $bench: compile error, see $log"
    failed=1
    continue
  fi
  set +e
  # shellcheck disable=SC2086
  timeout 300 vvp -n "$out/$bench.vvp" ${plusargs[$bench]:-} >>"$log" 2>&1
  status=$?
  set -e
  verdict="$(grep -E "^(PASS|FAIL) $bench" "$log" | tail -n 1 || true)"
  if [ $status -ne 0 ] || [ "$verdict" != "PASS $bench" ]; then
    echo "FAIL $bench: exit $status, ${verdict:-no verdict}, see $log"
    failed=1
  else
    echo "PASS $bench"
  fi
done

if [ $failed -ne 0 ]; then
  echo "unit benches: FAIL"
  exit 1
fi
echo "unit benches: PASS"
