# The panel timing ECO's bench on release 1.1's RTL, its bad case: the runs
# at the input's bounds must fail there (make eco-bad-case)
include = ["signoff/edpb_chip_eco_panel_timing.limits.toml", "signoff/edpb_chip_shared.toml"]
design = "build/eco/frozen_rtl_design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
