#!/usr/bin/env bash
# Builds and runs the unit testbenches of sr_ctrl, spi_port and csr.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_control
mkdir -p "$build"
command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }

common=(rtl/edpb_pkg.sv rtl/sync_cell.sv)
status=0

run_bench() {
  local top=$1
  shift
  local dir=$build/$top
  rm -rf "$dir"
  if ! (cd "$root" && verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal --x-initial unique --x-assign unique \
      --timescale 1ns/1ps --top-module "$top" --Mdir "$dir" -o "$top" "${common[@]}" "$@" >"$build/$top.build.log" 2>&1); then
    echo "$top: build failed, see $build/$top.build.log"
    status=1
    return
  fi
  if timeout 600 "$dir/$top" +verilator+rand+reset+2 +verilator+seed+$RANDOM >"$build/$top.log" 2>&1 \
      && grep -q "PASSED" "$build/$top.log"; then
    grep "PASSED" "$build/$top.log"
  else
    echo "$top: FAILED, see $build/$top.log"
    tail -n 20 "$build/$top.log"
    status=1
  fi
}

run_bench sr_ctrl_tb rtl/panel_timing.sv rtl/rate_monitor.sv rtl/sr_ctrl.sv tests/unit/sr_ctrl_tb.sv
run_bench spi_csr_tb rtl/spi_port.sv rtl/csr.sv tests/unit/spi_csr_tb.sv

exit $status
