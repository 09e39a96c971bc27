#!/usr/bin/env bash
# Unit tests of the TMDS front end and the pixel FIFO
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_front
mkdir -p "$build"
cd "$root"

flags=(--binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)

verilator "${flags[@]}" --top-module tmds_rx_tb -Mdir "$build/tmds_rx" \
  rtl/tmds_decoder.sv rtl/tmds_rx.sv tests/unit/tmds_rx_tb.sv > "$build/tmds_rx.log" 2>&1 \
  || { cat "$build/tmds_rx.log"; exit 1; }
verilator "${flags[@]}" --top-module pixel_fifo_tb -Mdir "$build/pixel_fifo" \
  rtl/sync_cell.sv rtl/pixel_fifo.sv tests/unit/pixel_fifo_tb.sv > "$build/pixel_fifo.log" 2>&1 \
  || { cat "$build/pixel_fifo.log"; exit 1; }

passed=0
failed=0

run() {
  local name=$1
  shift
  if timeout 300 "$@" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$name.out" 2>&1; then
    passed=$((passed + 1))
    grep -E "pixel_fifo_tb write|passed" "$build/$name.out" | sed "s/^/$name: /"
  else
    failed=$((failed + 1))
    tail -n 20 "$build/$name.out" | sed "s/^/$name: /"
  fi
}

seed=${SEED:-1}
run tmds_rx "$build/tmds_rx/Vtmds_rx_tb"
run fifo_12ns_8ns "$build/pixel_fifo/Vpixel_fifo_tb" +write_period=12121 +read_period=8230
run fifo_80ns_8ns "$build/pixel_fifo/Vpixel_fifo_tb" +write_period=80000 +read_period=8230
run fifo_overflow "$build/pixel_fifo/Vpixel_fifo_tb" +write_period=8230 +read_period=12121 +width=64 +overflow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
