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

# Every output counts in every cycle, also with m_axis_tvalid low. The top-level testbench reads
# the output fields only in beats, so this bench checks them in the empty slots.
[[extra_bench]]
top = "output_idle_tb"
files = ["tests/output_idle_tb.sv"]
plusargs = ["+run=idle"]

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

# A spare flop moved behind a clock gate: the clock check wants every spare flop on the ungated
# branch.
[[fault]]
name = "gated_spare_flop"
build = "openroad -no_init -no_splash -exit tests/faults/gated_spare_flop.tcl"
command = "make check-clock CLOCK_DB=build/final/bolgatanga.odb CLOCK_NEW_SINKS=build/checks/spare_flops.txt"
says = "clock new sinks: FAIL"
needs = ["build/final/bolgatanga.odb", "build/checks/spare_flops.txt", "build/place/spares.txt"]

# One spare gate removed from the final database
[[fault]]
name = "removed_spare"
build = "env FAULT_IN=build/final/bolgatanga.odb FAULT_OUT=build/final/bolgatanga.odb openroad -no_init -no_splash -exit tests/faults/remove_spare.tcl"
command = "make check-spares SPARES_DB=build/final/bolgatanga.odb"
says = "spare_g00_nand2_0 is listed as NAND2x1_ASAP7_75t_L but is not in the database"
needs = ["build/final/bolgatanga.odb", "build/place/spares.txt"]
