# Flow settings shared by the stage scripts and the floorplan check

# timing
set clock_period 980.0
# Setup margins beyond the SDC's uncertainty and derates, from run r07's stage figures. The repaired
# tree read +40.4 ps and the final database +60.1 ps after a global-route repair that had found
# -20.6 ps and left +37.6 ps, so placement parasitics read about 38 ps optimistic against the
# final database and global-route parasitics about 22 ps pessimistic.
set setup_margin_place 0.0
set setup_margin_cts 40.0
set setup_margin_route 0.0
# Detailed routing starts only within this distance of the period at global route.
set route_stop_slack -20.0
# Hold repair keeps this much setup slack at the base period wherever another fix exists, so the
# 940 ps revision's timing ECO never has to undo a hold fix.
set hold_setup_floor 45.0
# Results repeat exactly only at a fixed thread count; BOLGATANGA_THREADS is for trial runs beside
# another build.
set thread_count 8
if {[info exists ::env(BOLGATANGA_THREADS)]} {
  set thread_count $::env(BOLGATANGA_THREADS)
}

# floorplan
set core_utilization 0.54
set aspect_ratio 1.2
set core_margin 2.16
set macro_channel 10.0
set macro_edge_clearance 14.0
# M1 holds the rails and cell pins, so global routing starts at M2; M8 and M9 carry power only.
set signal_layers {M2 M7}
set power_layers {M8 M9}

# placement
set place_density 0.60
