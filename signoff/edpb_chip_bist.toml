# Power and IR drop while March C- runs on all seven macros at once. Only
# the power and ir checks are run on this configuration; its drop is an
# estimate for the macro straps, not the specification's limit.
include = "signoff/edpb_chip_common.toml"
name = "edpb_chip-bist"

[power]
workload = "test=bist"
mode = "mbist"
