# The 980 ps functional revision of release 1.3: the thumbnail size check, built into the base's
# final database by a functional ECO (eco/fix/). Same limits as the base.
include = ["signoff/bolgatanga.limits.toml", "signoff/bolgatanga.power.toml"]
name = "bolgatanga_fix"
design = "eco/fix/design.json"

# files.synth is the patched RTL synthesized with the base's script; equiv proves the patched
# database against it, and rtl against the patched RTL.
[files]
synth = "build/fix/synth/bolgatanga.v"
odb = "build/fix/final/bolgatanga.odb"
gds = "build/fix/final/bolgatanga.gds"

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

[frozen]
start = "build/final/bolgatanga.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 67 gates that make fix-eco sweeps (build/fix/eco/functional.txt) are removed, and the two
# flops that it adds are new clock tree sinks; added cells are not placement changes.
except = [
  "u_sequencer.g233", "u_sequencer.g219", "u_sequencer.g227", "u_sequencer.g226",
  "u_sequencer.g222", "u_sequencer.g221", "u_estimator.u_capture.g245",
  "u_estimator.u_capture.g17", "u_estimator.u_capture.g29", "u_estimator.u_capture.g31",
  "u_estimator.u_capture.g33", "u_estimator.u_capture.g37", "u_estimator.u_capture.g36",
  "u_estimator.u_capture.g224", "u_estimator.u_capture.g223", "u_estimator.u_capture.g150",
  "u_estimator.u_capture.g149", "u_estimator.u_capture.g153", "u_estimator.u_capture.g152",
  "u_estimator.u_capture.g151", "u_estimator.u_capture.g156", "u_estimator.u_capture.g155",
  "u_estimator.u_capture.g154", "u_estimator.u_capture.g158", "u_estimator.u_capture.g157",
  "u_estimator.u_capture.g243", "u_estimator.u_capture.g39", "u_estimator.u_capture.g41",
  "u_estimator.u_capture.g43", "u_estimator.u_capture.g45", "u_estimator.u_capture.g47",
  "u_estimator.g258", "u_estimator.g262", "u_estimator.g261", "u_estimator.g264",
  "u_estimator.g263", "u_config.g1558", "u_config.g1188", "u_config.g2958", "u_config.g2844",
  "u_config.g2753", "u_config.g2660", "u_config.g1465", "u_config.g2532", "u_config.g2417",
  "u_config.g2326", "u_config.g2233", "u_config.g2105", "u_config.g1988", "u_config.g1897",
  "u_config.g1804", "u_config.g1675", "u_config.g4007", "u_config.g4006", "place4938",
  "u_config.g1186", "u_config.g1185", "u_config.g1184", "u_config.g1183", "u_config.g1182",
  "u_config.g1181", "u_config.g1180", "u_config.g1179", "u_config.g1178", "u_config.g1177",
  "u_config.g1176", "u_config.g1175", "u_estimator.u_capture.kept_good$_SDFFE_PP0P_",
  "u_sequencer.size_error$_SDFFE_PP0P_"
]
reason = "functional ECO of the signed-off base: the gates that the patch leaves without a load are removed and its two new flops are new clock sinks; every start cell keeps its place"

# At most 1% of the base's 70,724 placed standard cells may be added, removed, resized or moved.
[[goal]]
figure = "fix_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 707

# The small hand-off views of the 980 ps package are kept in views/980 (make commit-views) and must
# equal the rebuilt ones.
[[rebuilt]]
committed = "views/980/bolgatanga.lef"
built = "build/views/980/bolgatanga.lef"

[[rebuilt]]
committed = "views/980/bolgatanga_*.lib"
built = "build/views/980/bolgatanga_*.lib"

[[rebuilt]]
committed = "views/980/bolgatanga_*.sdc"
built = "build/views/980/bolgatanga_*.sdc"

# Faults of the project's own checks of this revision, each planted in a copy of the build.
# A new flop moved behind a clock gate
[[fault]]
name = "gated_new_sink"
build = "openroad -no_init -no_splash -exit tests/faults/gated_new_sink.tcl"
command = "make check-clock CLOCK_DB=build/fix/final/bolgatanga.odb CLOCK_NEW_SINKS=build/fix/eco/new_sinks.txt"
says = "clock new sinks: FAIL"
needs = ["build/fix/final/bolgatanga.odb", "build/fix/eco/new_sinks.txt"]

# The base's recorded netlist checksum changed, so the rebuilt base no longer matches release 1.2
[[fault]]
name = "other_base"
build = "tests/faults/other_base.sh"
command = "make check-base-identity"
says = "check-base-identity: layout/bolgatanga.v differs"
needs = ["build/final/bolgatanga.odb", "build/final/bolgatanga.def", "build/final/bolgatanga.gds", "build/final/bolgatanga.v", "build/views/base/bolgatanga_SS.spef", "build/views/base/bolgatanga_TT.spef", "build/views/base/bolgatanga_FF.spef"]
