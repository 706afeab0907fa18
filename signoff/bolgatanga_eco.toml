# The 940 ps ECO revision: the base's limits, mode func at 940 ps, and the base's final database and
# netlist frozen (make signoff-eco).
include = ["signoff/bolgatanga.limits.toml", "signoff/bolgatanga.power.toml"]
name = "bolgatanga_eco"
design = "design.json"

# files.synth is the netlist at freeze, the base's final netlist, so that equiv proves each round
# against it.
[files]
synth = "build/final/bolgatanga.v"
odb = "build/eco940/final/bolgatanga.odb"
gds = "build/eco940/final/bolgatanga.gds"

[[mode]]
name = "func"
sdc = ["flow/bolgatanga.sdc"]
vars = { BOLGATANGA_MODE = "func", BOLGATANGA_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["flow/bolgatanga.sdc"]
vars = { BOLGATANGA_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist already holds the scan chains; the RTL has the scan ports but no chains"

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

[frozen]
start = "build/final/bolgatanga.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO of the signed-off 980 ps base: cells may be resized, swapped, buffered or moved, spare cells aside"

# the revision's period
[[goal]]
figure = "period_ns"
max = 0.94

# At most 4% of the base's placed standard cells, spares included (fillers, taps and end caps aside;
# counted by make check-eco-budget) may be added, removed, resized or moved: 4% of the base's
# 72,780 cells in run r18.
[[goal]]
figure = "eco_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2911

[power]
# the workload's run at the revision's period
workload = "case=workload +period_ns=0.94"

# The small hand-off views are kept in views/940 (make commit-views) and must equal the rebuilt ones.
[[rebuilt]]
committed = "views/940/bolgatanga.lef"
built = "build/views/940/bolgatanga.lef"

[[rebuilt]]
committed = "views/940/bolgatanga_*.lib"
built = "build/views/940/bolgatanga_*.lib"

[[rebuilt]]
committed = "views/940/bolgatanga_*.sdc"
built = "build/views/940/bolgatanga_*.sdc"

# A macro of the revision's final database moved by 0.27 um, in place
[[fault]]
name = "moved_macro"
build = "env FAULT_IN=build/eco940/final/bolgatanga.odb FAULT_OUT=build/eco940/final/bolgatanga.odb openroad -no_init -no_splash -exit tests/faults/move_macro.tcl"
command = "make check-frozen-macros"
says = "check-frozen-macros: FAIL, 1 differences from the base"
needs = ["build/final/bolgatanga.odb", "build/eco940/final/bolgatanga.odb"]

# 3,100 more cells swapped to RVT in the revision's final database, over the budget of 2,911 whatever
# the rounds have touched
[[fault]]
name = "touched_cells"
build = "env FAULT_IN=build/eco940/final/bolgatanga.odb FAULT_OUT=build/eco940/final/bolgatanga.odb openroad -no_init -no_splash -exit tests/faults/touch_cells.tcl"
command = "make check-eco-budget"
says = "cells touched, over the budget of 2911"
needs = ["build/final/bolgatanga.odb", "build/eco940/final/bolgatanga.odb"]
