# Power and IR drop of the panel timing ECO while March C- runs on all seven
# macros at once. Only the power and ir checks are run on this
# configuration; its drop is an estimate for the macro straps, not the
# specification's limit. The design and files are the ECO's sign-off's.
include = ["signoff/edpb_chip_eco_panel_timing.limits.toml", "signoff/edpb_chip_shared.toml"]
name = "edpb_chip_eco_panel_timing-bist"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# The window is the ECO bench's first BIST run on the routed netlist (done
# at 150.54 us after 5,310 link cycles), as in edpb_chip_bist.toml.
[power]
workload = "test=bist"
mode = "mbist"
from_ns = 106900
to_ns = 150500
