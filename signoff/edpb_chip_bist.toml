# Power and IR drop while March C- runs on all seven macros at once. Only
# the power and ir checks are run on this configuration; its drop is an
# estimate for the macro straps, not the specification's limit.
include = "signoff/edpb_chip_common.toml"
name = "edpb_chip-bist"

# The window is the bench's first BIST run, from its start to just before
# done is seen, as the run prints it, so that the figure is the drop while
# March C- runs and not an average with the video around it.
[power]
workload = "test=bist"
mode = "mbist"
from_ns = "bist_window_start_ns"
to_ns = "bist_window_end_ns"
