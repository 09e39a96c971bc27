#!/usr/bin/env bash
# BIST simulation on a routed netlist: bist_sim.sh NETLIST OUT_FOLDER [PLUSARGS...]
# Exit status 1 when a macro fails or the BIST is late, 2 when the run cannot be made.
set -u -o pipefail

netlist=$1
out=$2
shift 2
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
lib=$platform/lib
threads=${THREADS:-4}
mkdir -p "$out"
start=$(date +%s)

give_up() {
  echo "FAIL: $1"
  exit 2
}

[ -s "$netlist" ] || give_up "$netlist is missing"

# Physical-only cells have no function and no pins that matter here.
physical='^ (sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+|sg13g2_Filler[0-9]+|sg13g2_Corner|bondpad_70x70) [^ ]+ \(.*\);$'
grep -Ev "$physical" "$netlist" > "$out/netlist.v" || give_up "cannot read $netlist"
left=$(grep -Ec '^ (sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_70x70)' "$out/netlist.v")
[ "$left" -eq 0 ] || give_up "$left physical cells are left in the netlist"
grep -q "^module edpb_chip" "$out/netlist.v" || give_up "$netlist holds no edpb_chip"

# Cell models from the Liberty functions, with the latch and the clock gate
# written by hand. The SRAMs and the PHY are the bench's models.
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  delete sg13g2_dllrq_1
  write_verilog -noattr $out/cells.v
" > /dev/null || give_up "no cell models (see $out/cells.log)"

verilator --binary --timing -j "$threads" -O1 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module bist_sim -Mdir "$out/obj" \
  tb/edpb_tb_pkg.sv tb/sram_model.sv tb/edpb_phy_model.sv scripts/netlist_cells.sv scripts/bist_sim.sv \
  "$out/cells.v" "$out/netlist.v" \
  > "$out/build.log" 2>&1 || give_up "verilator failed (see $out/build.log)"
built=$(date +%s)

# Every flop and memory word starts from a random value, so the run also
# shows that the reset reaches what the BIST needs.
timeout 600 "$out/obj/Vbist_sim" +verilator+rand+reset+2 +verilator+seed+11 "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
end=$(date +%s)
echo "bist_sim: netlist and build $((built - start)) s, run $((end - built)) s"
[ $status -eq 0 ] || give_up "simulation stopped with status $status"
grep -q "^bist_sim: seven macros pass" "$out/run.log" && exit 0
grep -q "^bist_sim: [0-9]* failures" "$out/run.log" && exit 1
give_up "the simulation gave no verdict"
