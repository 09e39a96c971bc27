#!/usr/bin/env bash
# Four-state reset simulation of the RTL: reset_sim.sh OUT_FOLDER [SED_SCRIPT RTL_FILE]
# A sed script, when given, is applied to a copy of one RTL file, which then
# stands in for it. RESET_SIM_DESIGN (or DESIGN_JSON) names another design.json, and
# RESET_SIM_NETLIST a routed netlist to simulate in place of the RTL. Exit
# status 1 when an output is X or Z or wrong after reset, 2 when the run
# cannot be made.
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
design=${RESET_SIM_DESIGN:-${DESIGN_JSON:-design.json}}
files=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("rtl/edpb_phy.sv")))' "$design") ||
  give_up "cannot read the file list of $design"

# A netlist loses its physical-only cells, which have no function here.
netlist=${RESET_SIM_NETLIST:-}
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || give_up "$netlist is missing"
  grep -Ev '^ (sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+|sg13g2_Filler[0-9]+|sg13g2_Corner|bondpad_70x70) [^ ]+ \(.*\);$' \
    "$netlist" > "$out/netlist.v" || give_up "cannot read $netlist"
  grep -q "^module edpb_chip" "$out/netlist.v" || give_up "$netlist holds no edpb_chip"
  files="$out/netlist.v"
  echo "reset_sim: netlist $netlist"
fi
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
