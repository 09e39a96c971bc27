#!/usr/bin/env bash
# Builds and runs the lane_tx unit testbench with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/unit_lane_tx"
mkdir -p "${build}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module lane_tx_tb -Mdir "${build}/obj" \
  "${root}/rtl/edpb_pkg.sv" \
  "${root}/rtl/encoder_8b10b.sv" \
  "${root}/rtl/scrambler.sv" \
  "${root}/rtl/lane_fetch.sv" \
  "${root}/rtl/lane_gearbox.sv" \
  "${root}/rtl/lane_sequencer.sv" \
  "${root}/rtl/lane_tx.sv" \
  "${root}/tests/unit/lane_tx_tb.sv" > "${build}/build.log" 2>&1 \
  || { tail -30 "${build}/build.log"; echo "FAIL: build"; exit 1; }

log="${build}/run.log"
status=0
timeout 300 "${build}/obj/Vlane_tx_tb" +verilator+rand+reset+2 > "${log}" 2>&1 || status=$?
cat "${log}"
if [ "${status}" -ne 0 ] || ! grep -q '^PASS$' "${log}"; then
  echo "FAIL: lane_tx unit test (exit ${status})"
  exit 1
fi
