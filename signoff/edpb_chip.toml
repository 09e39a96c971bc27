include = "signoff/edpb_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "edpb_phy"
lef = "views/edpb_phy.lef"
lib = { slow = "views/edpb_phy_slow.lib", typical = "views/edpb_phy_typ.lib", fast = "views/edpb_phy_fast.lib" }
model = ["tb/edpb_phy_model.sv"]

[power]
workload = "test=workload4"
