include = "signoff/rld_tile.limits.toml"
design = "designs/rld_tile.json"

[files]
synth = "build/rld_tile/synth/synth.v"
def = "build/rld_tile/results/ihp-sg13g2/rld_tile/base/6_final.def"
gds = "build/rld_tile/results/ihp-sg13g2/rld_tile/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rld_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_tile.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin, stitches four chains by location to the scan ports, and ties the test enable of every clock gate to test_mode"
