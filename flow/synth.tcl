# Synthesis of edpb_chip to sg13g2 cells, run by yosys -c
yosys -import
package require json

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# design files
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set files [dict get $design files]
if {[info exists ::env(SYNTH_FILES)] && $::env(SYNTH_FILES) ne ""} {
  set files $::env(SYNTH_FILES)
}

# black boxes: cells, pads, SRAMs and the PHY
read_liberty -lib $stdcell_lib
read_liberty -lib $io_lib
read_liberty -lib $sram_lib
read_slang --threads $::env(THREADS) --ignore-assertions --top $top \
  --blackboxed-module edpb_phy {*}$files
hierarchy -check -top $top

# Every pad and every cell that the RTL instantiates by hand stays, read or
# not: the ring is placed by instance name, and the scan enable gate has no
# load until the scan flops are connected to it.
setattr -set keep 1 t:sg13g2_*

# generic synthesis
synth -top $top -flatten
opt_clean -purge

# flops keep the names of the registers they hold
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay at the link clock period and leaves buffering to the
# placer's repair, so that the netlist holds no chains of ABC buffers.
abc -liberty $stdcell_lib {*}$dont_use_args -dont_use sg13g2_IOPad* -D 8230 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# reports and netlist
tee -o $build/1_synth_check.rpt check
tee -o $build/1_synth_stat.rpt stat -liberty $stdcell_lib -liberty $io_lib -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
