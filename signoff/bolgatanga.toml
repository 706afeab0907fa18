include = ["signoff/bolgatanga.limits.toml", "signoff/bolgatanga.power.toml"]
design = "design.json"

[files]
synth = "build/synth/bolgatanga.v"
odb = "build/final/bolgatanga.odb"
gds = "build/final/bolgatanga.gds"

[[mode]]
name = "func"
sdc = ["flow/bolgatanga.sdc"]
vars = { BOLGATANGA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/bolgatanga.sdc"]
vars = { BOLGATANGA_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after global placement, so the RTL has the scan ports but no chains"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# The small hand-off views are kept in views/980 (make commit-views) and must equal the rebuilt ones.
[[rebuilt]]
committed = "views/980/bolgatanga.lef"
built = "build/views/980/bolgatanga.lef"

[[rebuilt]]
committed = "views/980/bolgatanga_*.lib"
built = "build/views/980/bolgatanga_*.lib"

[[rebuilt]]
committed = "views/980/bolgatanga_*.sdc"
built = "build/views/980/bolgatanga_*.sdc"
