# Cut models of scripts/eco_cones.py as BLIF for ABC's equivalence check, run by yosys -c
yosys -import

foreach model {cut_old cut_new} {
  design -reset
  read_liberty -ignore_miss_func $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog $::env(ECO_COMPARE)/$model.v
  hierarchy -top cut
  flatten
  techmap
  opt_clean
  write_blif $::env(ECO_COMPARE)/$model.blif
}
