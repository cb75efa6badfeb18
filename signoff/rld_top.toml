include = "signoff/rld_top.limits.toml"
design = "designs/rld_top.json"
patience = 3

[files]
synth = "build/rld_top/synth/synth.v"
def = "build/rld_top/results/ihp-sg13g2/rld_top/base/6_final.def"
gds = "build/rld_top/results/ihp-sg13g2/rld_top/base/6_final.gds"

[[macro]]
name = "rld_tile"
lef = "build/rld_tile/abstract/rld_tile.lef"
gds = "build/rld_tile/results/ihp-sg13g2/rld_tile/base/6_final.gds"
lib = { slow = "build/rld_tile/abstract/rld_tile_slow.lib", typical = "build/rld_tile/abstract/rld_tile_typ.lib", fast = "build/rld_tile/abstract/rld_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rld_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_top.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
