include = "signoff/edpb_chip_common.toml"

# power and IR drop on the 1080p60 workload at four lanes
[power]
workload = "test=workload4"
