# Power and static drop of the lane at the BIST load (design review finding R11): the lane's configuration,
# with the activity taken from the BIST run of the bench inside the window that it prints
include = "signoff/lane.toml"
name = "lane-bist"

[power]
workload = "+test=tap_bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
