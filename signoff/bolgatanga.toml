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

# The base is not a deliverable in release 1.3: views/980 holds the functional revision's views, and
# the base's own are compared with release 1.2's hand-off by make check-base-identity.

# Faults of the project's own checks, each planted in a copy of the build. The build folder is
# far over 3 GB, so every built file over 1 MB that a fault reads is listed under needs.
[[fault]]
name = "swapped_scan_inputs"
build = "openroad -no_init -no_splash -exit tests/faults/swap_scan_inputs.tcl"
command = "make check-scan"
says = "chain 0: ends at 'scan_out[1]'"
needs = ["build/final/bolgatanga.odb", "build/final/bolgatanga.v"]

[[fault]]
name = "weak_clock_leaf"
build = "openroad -no_init -no_splash -exit tests/faults/weak_clock_leaf.tcl"
command = "make check-clock"
says = "clock SS: FAIL, insertion over 350.0 ps, skew over 80.0 ps"
needs = ["build/final/bolgatanga.odb"]

[[fault]]
name = "wide_outline"
build = "openroad -no_init -no_splash -exit tests/faults/wide_outline.tcl"
command = "make check-utilization"
says = "check-utilization: FAIL, floorplan utilization"
needs = ["build/floorplan/bolgatanga.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt"
says = "check-vt: FAIL, SLVT"
needs = ["build/final/bolgatanga.odb"]

# The cases are regenerated for six iterations, so the bench passes and only the latency check fails.
[[fault]]
name = "long_pixel_path"
patch = "tests/faults/long_pixel_path.patch"
build = "make cases"
command = "make check-latency"
says = "check-latency: FAIL, CURVE_ITERATIONS 6, latency 3*6+2 = 20 cycles (limit 18)"
