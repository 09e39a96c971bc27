# Configuration shared by the chip's sign-off and its BIST-mode power run
include = ["signoff/edpb_chip.limits.toml", "signoff/edpb_chip_shared.toml"]
design = "design.json"

# a whole run of this design takes hours
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
