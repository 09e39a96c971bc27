include = "signoff/edpb_chip_common.toml"

# Power and IR drop at full motion on four lanes: the window is one whole
# panel frame of the four-lane workload's steady video, with 1080p60's share
# of active lines and a new picture in every frame, and leaves out power-up,
# configuration and training.
[power]
workload = "test=workload4"
from_ns = "video_window_start_ns"
to_ns = "video_window_end_ns"
