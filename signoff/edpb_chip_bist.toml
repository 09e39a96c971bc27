# Power and IR drop while March C- runs on all seven macros at once. Only
# the power and ir checks are run on this configuration; its drop is an
# estimate for the macro straps, not the specification's limit.
include = "signoff/edpb_chip_common.toml"
name = "edpb_chip-bist"

# The window is the bench's first BIST run on the routed netlist (done at
# 243.58 us after 5,310 link cycles), so that the figure is the drop while
# March C- runs and not an average with the video around it. It must move
# with the bench's timing.
[power]
workload = "test=bist"
mode = "mbist"
from_ns = 199900
to_ns = 243500
