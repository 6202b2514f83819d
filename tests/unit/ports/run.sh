#!/usr/bin/env bash
# Unit benches of the port, crossing and digest modules; Icarus Verilog, no make.
# Usage: tests/unit/ports/run.sh [bench ...]   (default: every bench)
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/ports/unit"
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp timeout tclsh; do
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

# The crossing runs of async_fifo model the AR and R2T entry paths at the bound that the constraints give them.
# crossings.sdc is evaluated with stand-ins for the SDC commands, which print each clock-to-clock max delay.
pair_bounds=$(tclsh /dev/stdin <<'TCL' 2>&1
proc get_ports {args} { return $args }
proc get_clocks {name} { return [list clock $name] }
proc get_cells {args} { return [list cells $args] }
proc set_clock_uncertainty {args} {}
proc set_false_path {args} {}
proc create_clock {args} {
  set ::period([dict get [lrange $args 0 3] -name]) [dict get [lrange $args 0 3] -period]
}
proc get_property {object property} {
  if {[lindex $object 0] ne "clock" || $property ne "period"} { error "unexpected get_property $object $property" }
  return $::period([lindex $object 1])
}
proc set_max_delay {args} {
  set from {}
  set to {}
  set value {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -ignore_clock_latency {}
      -from { set from [lindex $args [incr index]] }
      -to { set to [lindex $args [incr index]] }
      default { set value [lindex $args $index] }
    }
  }
  if {[lindex $from 0] eq "clock" && [lindex $to 0] eq "clock"} {
    puts "[lindex $from 1] [lindex $to 1] $value"
  }
}
source constraints/clocks.sdc
source constraints/crossings.sdc
TCL
) || { echo "FAIL: constraints/crossings.sdc could not be evaluated: $pair_bounds"; exit 1; }

declare -A plusargs
for fifo in r2t:net_clk:core_clk ar:core_clk:host_clk; do
  IFS=: read -r name from to <<<"$fifo"
  bound=$(awk -v from="$from" -v to="$to" '$1 == from && $2 == to { print $3 }' <<<"$pair_bounds")
  if [[ "$bound" =~ ^[0-9]+$ ]]; then
    plusargs[async_fifo]+=" +${name}_entry_bound_ps=$bound"
  else
    echo "no single $from to $to bound in constraints/crossings.sdc"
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
