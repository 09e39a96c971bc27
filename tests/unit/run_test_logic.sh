#!/usr/bin/env bash
# Unit tests of jtag_tap, mbist_ctrl and mbist_collar with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_test_logic
sram=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"

flags=(--binary --timing --assert -j "${THREADS:-4}" --timescale 1ns/1ps -x-assign unique -x-initial unique)

# lint of the RTL alone
verilator --lint-only -Wall -Wno-UNUSEDPARAM "$rtl/edpb_pkg.sv" "$rtl/sync_cell.sv" "$rtl/jtag_tap.sv" --top-module jtag_tap
verilator --lint-only -Wall "$rtl/sync_cell.sv" "$rtl/mbist_ctrl.sv" --top-module mbist_ctrl
verilator --lint-only -Wall "$rtl/mbist_collar.sv" --top-module mbist_collar

# JTAG TAP
verilator "${flags[@]}" --Mdir "$build/jtag_tap" --top-module jtag_tap_tb \
  "$rtl/edpb_pkg.sv" "$rtl/sync_cell.sv" "$rtl/jtag_tap.sv" "$root/tests/unit/jtag_tap_tb.sv" \
  >"$build/jtag_tap_build.log" 2>&1 || { cat "$build/jtag_tap_build.log"; echo "FAIL: jtag_tap_tb build"; exit 1; }
for seed in 1 2 3; do
  timeout 120 "$build/jtag_tap/Vjtag_tap_tb" +verilator+seed+$seed +verilator+rand+reset+2 \
    | tee "$build/jtag_tap_$seed.log"
  grep -q "^PASS jtag_tap_tb" "$build/jtag_tap_$seed.log" || { echo "FAIL: jtag_tap_tb seed $seed"; exit 1; }
done

# The faults are written into the kit model's array inside the wrapper's macro.
wrapper=$rtl/sram_512x64.sv
macro=$(sed -n 's/^\s*RM_IHPSG13_1P_512x64_c2_bm_bist\s\+\([A-Za-z_][A-Za-z0-9_]*\)\s*(.*/\1/p' "$wrapper" | head -n 1)
[ -n "$macro" ] || { echo "FAIL: no SRAM macro instance in $wrapper"; exit 1; }

# March C- on seven kit SRAM models
cat >"$build/sram_model.vlt" <<'EOF'
`verilator_config
lint_off -file "*/sg13g2_sram/*"
EOF
verilator "${flags[@]}" --Mdir "$build/mbist" --top-module mbist_tb -DFUNCTIONAL \
  "+define+MACRO_INSTANCE=$macro" "$build/sram_model.vlt" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl/edpb_pkg.sv" "$rtl/sync_cell.sv" "$rtl/mbist_ctrl.sv" "$rtl/mbist_collar.sv" "$wrapper" \
  "$root/tests/unit/mbist_tb.sv" \
  >"$build/mbist_build.log" 2>&1 || { cat "$build/mbist_build.log"; echo "FAIL: mbist_tb build"; exit 1; }
for seed in 1 2 3; do
  timeout 300 "$build/mbist/Vmbist_tb" +verilator+seed+$seed +verilator+rand+reset+2 \
    | tee "$build/mbist_$seed.log"
  grep -q "^PASS mbist_tb" "$build/mbist_$seed.log" || { echo "FAIL: mbist_tb seed $seed"; exit 1; }
done

echo "PASS run_test_logic"
