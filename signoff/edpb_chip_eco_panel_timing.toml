# Sign-off of the panel timing ECO, a functional change made on release
# 1.1's routed database
include = ["signoff/edpb_chip_eco_panel_timing.limits.toml", "signoff/edpb_chip_shared.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# power and IR drop on the 1080p60 workload at four lanes
[power]
workload = "test=workload4"
