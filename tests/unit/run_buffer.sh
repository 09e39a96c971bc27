#!/usr/bin/env bash
# Unit tests of line_buffer and line_crc under Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_buffer
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
for f in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$f" ] || { echo "missing $f"; exit 1; }
done

sources=(
  "$root/rtl/edpb_pkg.sv"
  "$root/rtl/crc16_48.sv"
  "$root/rtl/line_packer.sv"
  "$root/rtl/line_write_queue.sv"
  "$root/rtl/sram_512x64.sv"
  "$root/rtl/line_buffer.sv"
  "$root/rtl/line_crc.sv"
  "$root/rtl/mbist_collar.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

status=0
for bench in line_buffer_tb line_crc_tb; do
  rm -rf "$build/$bench"
  verilator --binary --timing --assert -DFUNCTIONAL -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "${sources[@]}" "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }
  if timeout 600 "$build/$bench/$bench" +verilator+rand+reset+2 > "$build/$bench.log" 2>&1 \
     && grep -q " 0 failed" "$build/$bench.log"; then
    grep " passed, " "$build/$bench.log"
  else
    cat "$build/$bench.log"
    echo "$bench: FAILED"
    status=1
  fi
done
exit $status
