#!/usr/bin/env bash
# Four-state reset simulation of the RTL: reset_sim.sh OUT_FOLDER [SED_SCRIPT RTL_FILE]
# A sed script, when given, is applied to a copy of one RTL file, which then
# stands in for it. Exit status 1 when an output is X or Z or wrong after
# reset, 2 when the run cannot be made.
set -u -o pipefail

out=$1
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/reset_sim.vvp"

give_up() {
  echo "FAIL: $1"
  exit 2
}

# RTL as the design lists it, with the bench's PHY model in place of the
# synthesis black box
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/edpb_phy.sv"))') ||
  give_up "cannot read the file list of design.json"
if [ $# -eq 3 ]; then
  changed="$out/$(basename "$3")"
  sed -f "$2" "$3" > "$changed" || give_up "cannot apply $2 to $3"
  cmp -s "$3" "$changed" && give_up "$2 changes nothing in $3"
  files=$(echo "$files" | sed "s|$3|$changed|")
  echo "reset_sim: $3 changed by $2"
fi

# The kit's SRAM model in its functional form, without timing checks.
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in $files $models; do
  [ -s "$file" ] || give_up "$file is missing"
done

iverilog -g2012 -DFUNCTIONAL -s reset_sim -o "$out/reset_sim.vvp" scripts/reset_sim.sv $files $models \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | tail -20; give_up "iverilog failed (see $out/build.log)"; }

timeout 900 vvp -n "$out/reset_sim.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^VCD\|^\$finish" "$out/run.log"
[ $status -eq 0 ] || give_up "simulation stopped with status $status"
grep -q "^reset_sim: no control output is X or Z after reset" "$out/run.log" && exit 0
grep -q "^reset_sim: [0-9]* failures" "$out/run.log" && exit 1
give_up "the simulation gave no verdict"
