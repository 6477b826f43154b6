# Power and static drop of the engine at the BIST load (design review finding R11): the engine's configuration,
# with the activity taken from the BIST run of the bench inside the window that it prints
include = "signoff/engine.toml"
name = "engine-bist"

[power]
workload = "+test=tap_bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
