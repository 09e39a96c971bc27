#!/usr/bin/env bash
# Scan shift simulation: scan_sim.sh DATABASE CHAIN_FILE OUT_FOLDER
# Exit status 1 when a chain fails, 2 when the run cannot be made.
set -u -o pipefail

database=$1
chains=$2
out=$3
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
lib=$platform/lib
threads=${THREADS:-4}
mkdir -p "$out"
start=$(date +%s)

give_up() {
  echo "FAIL: $1"
  exit 2
}

for file in "$database" "$chains"; do
  [ -s "$file" ] || give_up "$file is missing"
done

# netlist
cat > "$out/netlist.tcl" <<EOF
source flow/common.tcl
read_libraries
read_db $database
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $out/netlist.v
EOF
openroad -no_init -threads "$threads" -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 ||
  give_up "no netlist from $database (see $out/netlist.log)"

# Cell models from the Liberty functions. The latch and the clock gate are
# written by hand (netlist_cells.sv); the SRAMs and the PHY are empty shells.
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  delete sg13g2_dllrq_1
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib ${PHY_TYP_LIB:-views/edpb_phy_typ.lib}
  write_verilog -noattr -blackboxes $out/shells.v
" > /dev/null || give_up "no cell models (see $out/cells.log)"

# chain lengths as the definitions state them
lengths=$(awk '$1 == "chain" { chain = $2 } $1 == "length" { printf "+length%d=%d ", chain, $2 }' "$chains")
[ "$(echo "$lengths" | wc -w)" -eq 6 ] || give_up "$chains does not give six lengths"

# The testbench wires chain k to the pins of scan role k, so the definitions
# must name the same ports.
ports=$(awk '$1 == "chain" { chain = $2 } $1 == "scan_in" || $1 == "scan_out" { printf "%d %s %s\n", chain, $1, $2 }' "$chains")
expected="0 scan_in spi_sclk
0 scan_out spi_miso
1 scan_in spi_cs_n
1 scan_out hdmi_hpd
2 scan_in spi_mosi
2 scan_out panel_vdd_en
3 scan_in edp_hpd
3 scan_out panel_bl_en
4 scan_in hdmi_5v
4 scan_out sr_active
5 scan_in sr_inhibit
5 scan_out link_ready"
[ "$ports" = "$expected" ] || give_up "the ports in $chains are not those of the scan roles: $(echo $ports)"

verilator --binary --timing -j "$threads" -O1 --x-assign fast --x-initial fast \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_sim -Mdir "$out/obj" \
  scripts/scan_sim.sv scripts/netlist_cells.sv "$out/cells.v" "$out/shells.v" "$out/netlist.v" \
  > "$out/build.log" 2>&1 || give_up "verilator failed (see $out/build.log)"
built=$(date +%s)

timeout 600 "$out/obj/Vscan_sim" $lengths +seed=7 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
end=$(date +%s)
echo "scan_sim: netlist and build $((built - start)) s, run $((end - built)) s"
[ $status -eq 0 ] || give_up "simulation stopped with status $status"
grep -q "^scan_sim: six chains shift" "$out/run.log" && exit 0
grep -q "^FAIL: chain" "$out/run.log" && exit 1
give_up "the simulation gave no verdict"
