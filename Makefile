# Bolgatanga-LLE build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

BUILD := build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff

DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(RTL),)
RTL := $(wildcard rtl/*.sv)
endif

FLOW_COMMON := flow/config.tcl flow/platform.tcl

SDC := flow/bolgatanga.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
SYNTH_NETLIST := $(SYNTH_DIR)/bolgatanga.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/bolgatanga.odb
GLOBAL_DB := $(PLACE_DIR)/global.odb
PLACE_DB := $(PLACE_DIR)/bolgatanga.odb

# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder reruns nothing that is unchanged. Each make writes its
# own temporary file (named with its process number), since two can run side by side.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.new.$$$$$$$$; cat $(2) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,flow/synth.tcl flow/abc.script $(FLOW_COMMON) $(DESIGN_JSON) $(RTL)))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC)))
$(eval $(call content_stamp,global,flow/global_place.tcl flow/spares.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC)))
$(eval $(call content_stamp,place,flow/place.tcl flow/checks.tcl flow/layout_image.py $(FLOW_COMMON) $(SDC)))

.PHONY: FORCE
FORCE:

export DESIGN_JSON SYNTH_DIR FLOORPLAN_DIR PLACE_DIR
export SYNTH_NETLIST FLOORPLAN_DB GLOBAL_DB PLACE_DB
export BOLGATANGA_MODE ?= func

.PHONY: synth floorplan place flow-ci early check-floorplan cases check-cases bench function ci

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(YOSYS) -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/units.rpt

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha
	mkdir -p $(FLOORPLAN_DIR)
	$(OPENROAD) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1)

$(GLOBAL_DB): $(FLOORPLAN_DB) $(STAMPS)/global.sha
	mkdir -p $(PLACE_DIR)
	$(OPENROAD) -log $(PLACE_DIR)/global.log flow/global_place.tcl > /dev/null || (tail -20 $(PLACE_DIR)/global.log; exit 1)

$(PLACE_DB): $(GLOBAL_DB) $(STAMPS)/place.sha
	mkdir -p $(PLACE_DIR)
	$(OPENROAD) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null || (tail -20 $(PLACE_DIR)/place.log; exit 1)
	klayout -zz -r flow/layout_image.py -rd def_file=$(PLACE_DIR)/bolgatanga.def -rd png_file=$(PLACE_DIR)/bolgatanga.png

# CI runs synthesis through global placement.
flow-ci: $(GLOBAL_DB)

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/bolgatanga.toml --early $(PLACE_DB)

check-floorplan: $(PLACE_DB)
	$(OPENROAD) scripts/check_floorplan.tcl

# testbench cases from the reference model
cases:
	python3 tests/gen_cases.py

check-cases:
	rm -rf $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -rq tests/cases $(BUILD)/cases

# the top-level testbench on the RTL, outside sign-off
BENCH_DIR := $(BUILD)/bench
BENCH_CASES := workload estimator reset pairing upsampler status waits registers extremes lines random size
BENCH_FILES := tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_L.v tb/bolgatanga_tb.sv

$(BENCH_DIR)/bolgatanga_tb: $(RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bolgatanga_tb --Mdir $(BENCH_DIR)/obj -o ../bolgatanga_tb \
	  $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# the empty-slot bench
IDLE_FILES := tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_L.v tests/output_idle_tb.sv

$(BENCH_DIR)/output_idle_tb: $(RTL) $(IDLE_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module output_idle_tb --Mdir $(BENCH_DIR)/idle_obj -o ../output_idle_tb \
	  $(RTL) $(IDLE_FILES) > $(BENCH_DIR)/idle_build.log 2>&1 || (tail -20 $(BENCH_DIR)/idle_build.log; exit 1)

bench: $(BENCH_DIR)/bolgatanga_tb $(BENCH_DIR)/output_idle_tb
	@failed=0; for name in $(BENCH_CASES); do \
	  $(BENCH_DIR)/bolgatanga_tb +case=$$name +period_ns=0.98 > $(BENCH_DIR)/$$name.log 2>&1; \
	  result=$$(grep '^BENCH ' $(BENCH_DIR)/$$name.log | tail -1 | grep -c 'BENCH PASS' || true); \
	  grep -h FIGURE $(BENCH_DIR)/$$name.log || true; \
	  if [ "$$result" = 1 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then echo "$$name: pass"; else echo "$$name: FAIL"; failed=1; fi; \
	done; \
	$(BENCH_DIR)/output_idle_tb +run=idle +period_ns=0.98 > $(BENCH_DIR)/idle.log 2>&1; \
	result=$$(grep '^BENCH ' $(BENCH_DIR)/idle.log | tail -1 | grep -c 'BENCH PASS' || true); \
	if [ "$$result" = 1 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/idle.log; then echo "idle: pass"; else echo "idle: FAIL"; failed=1; fi; \
	test $$failed -eq 0

# sign-off checks that need only the sources
function:
	$(SIGNOFF) run signoff/bolgatanga.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# continuous integration: every step runs, and the last line counts them
CI_STEPS := check-cases bench function formal-e7 flow-ci early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock tree, routing, final database and GDS
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
POSTROUTE_DIR := $(BUILD)/postroute
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
CTS_DB := $(CTS_DIR)/bolgatanga.odb
ROUTE_DB := $(ROUTE_DIR)/bolgatanga.odb
POSTROUTE_DB := $(POSTROUTE_DIR)/bolgatanga.odb
ECO_DB := $(ECO_DIR)/bolgatanga.odb
FINAL_DB := $(FINAL_DIR)/bolgatanga.odb
FINAL_GDS := $(FINAL_DIR)/bolgatanga.gds
BACKEND_COMMON := flow/corners.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC)

$(eval $(call content_stamp,cts,flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_COMMON)))
$(eval $(call content_stamp,route,flow/route.tcl flow/layout_image.py $(BACKEND_COMMON)))
$(eval $(call content_stamp,postroute,flow/postroute.tcl flow/postroute_apply.tcl $(BACKEND_COMMON)))
$(eval $(call content_stamp,eco,flow/hold_eco.sh flow/hold_endpoints.tcl flow/hold_eco.tcl eco/timing.tcl eco/vt_swap.tcl $(BACKEND_COMMON)))
$(eval $(call content_stamp,final,flow/final.tcl $(BACKEND_COMMON)))
$(eval $(call content_stamp,gds,flow/gds.py))

export CTS_DIR ROUTE_DIR POSTROUTE_DIR ECO_DIR FINAL_DIR CTS_DB ROUTE_DB POSTROUTE_DB ECO_DB FINAL_DB

.PHONY: cts route postroute eco final gds

cts: $(CTS_DB)
route: $(ROUTE_DB)
postroute: $(POSTROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Tcl errors go to standard output, not to the tool's log, so these stages keep both in one file.
$(CTS_DB): $(PLACE_DB) $(STAMPS)/cts.sha
	mkdir -p $(CTS_DIR)
	$(OPENROAD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || (tail -20 $(CTS_DIR)/cts.log; exit 1)

$(ROUTE_DB): $(CTS_DB) $(STAMPS)/route.sha
	mkdir -p $(ROUTE_DIR)
	$(OPENROAD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || (tail -20 $(ROUTE_DIR)/route.log; exit 1)
	klayout -zz -r flow/layout_image.py -rd def_file=$(ROUTE_DIR)/bolgatanga.def -rd png_file=$(ROUTE_DIR)/bolgatanga.png

$(POSTROUTE_DB): $(ROUTE_DB) $(STAMPS)/postroute.sha
	mkdir -p $(POSTROUTE_DIR)
	$(OPENROAD) flow/postroute.tcl > $(POSTROUTE_DIR)/postroute.log 2>&1 || (tail -20 $(POSTROUTE_DIR)/postroute.log; exit 1)
	$(OPENROAD) flow/postroute_apply.tcl > $(POSTROUTE_DIR)/apply.log 2>&1 || (tail -20 $(POSTROUTE_DIR)/apply.log; exit 1)

# Hold ECO: every endpoint near a hold miss at SS, TT or FF, in either mode, gets a delay cell, and
# the changed nets are routed again.
$(ECO_DB): $(POSTROUTE_DB) $(STAMPS)/eco.sha
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	OPENROAD="$(OPENROAD)" flow/hold_eco.sh $(POSTROUTE_DB) $(ECO_DIR) > $(ECO_DIR)/stage.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/stage.log; exit 1)
	cat $(ECO_DIR)/summary.txt

$(FINAL_DB): $(ECO_DB) $(STAMPS)/final.sha
	mkdir -p $(FINAL_DIR)
	$(OPENROAD) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || (tail -20 $(FINAL_DIR)/final.log; exit 1)

$(FINAL_GDS): $(FINAL_DB) $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/bolgatanga.def -rd gds_file=$@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/gds.log; exit 1)

# hold buffers and hold cells of the final database by endpoint class, stage that added them and
# corner at which they are needed (outside sign-off)
.PHONY: hold-buffers
hold-buffers: $(FINAL_DB)
	python3 scripts/hold_buffers.py --cts-db $(CTS_DB) --route-db $(ROUTE_DIR)/global.odb --routed-db $(ROUTE_DB) \
	  --postroute-db $(POSTROUTE_DB) --eco-db $(ECO_DB) --db $(FINAL_DB) --spef $(ECO_DIR)/after.spef --out $(BUILD)/hold_buffers

# layout pictures of the base with the spare groups marked, committed under runs/images
IMAGES_DIR := $(BUILD)/images
.PHONY: images
images: $(FINAL_GDS)
	mkdir -p $(IMAGES_DIR)
	SPARES_DB=$(FINAL_DB) SPARES_OUT=$(IMAGES_DIR)/spares.txt $(OPENROAD) scripts/spare_list.tcl > $(IMAGES_DIR)/spare_list.log 2>&1 \
	  || (tail -20 $(IMAGES_DIR)/spare_list.log; exit 1)
	klayout -zz -r scripts/spare_image.py -rd def_file=$(PLACE_DIR)/bolgatanga.def -rd spares=$(SPARE_LIST) \
	  -rd png_file=runs/images/placed.png
	klayout -zz -r scripts/spare_image.py -rd def_file=$(PLACE_DIR)/bolgatanga.def -rd spares=$(SPARE_LIST) \
	  -rd png_file=runs/images/placed_small.png -rd image_width=360
	klayout -zz -r scripts/spare_image.py -rd def_file=$(FINAL_DIR)/bolgatanga.def -rd spares=$(IMAGES_DIR)/spares.txt \
	  -rd png_file=runs/images/routed.png
	klayout -zz -r scripts/spare_image.py -rd def_file=$(FINAL_DIR)/bolgatanga.def -rd spares=$(IMAGES_DIR)/spares.txt \
	  -rd png_file=runs/images/routed_small.png -rd image_width=240

# fan-out of the parser's first-beat flag, which the size verdict loads (outside sign-off)
.PHONY: fanout-in-first
fanout-in-first: $(FINAL_DB)
	FANOUT_DB=$(FINAL_DB) FANOUT_FROM=u_parser.in_first FANOUT_TO=u_sequencer.size_error \
	  $(OPENROAD) scripts/net_fanout.tcl

# Spare cells: the list written at global placement is the reference for every later database.
SPARE_LIST := $(PLACE_DIR)/spares.txt
SPARE_FLOPS := $(BUILD)/checks/spare_flops.txt
SPARES_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb) $(PLACE_DB))

.PHONY: check-spares check-spares-stages
check-spares:
	SPARES_DB=$(SPARES_DB) SPARES_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl

check-spares-stages:
	@failed=0; for db in $(PLACE_DB) $(CTS_DB) $(ROUTE_DB) $(FINAL_DB); do \
	  echo "check-spares: $$db"; \
	  $(MAKE) --no-print-directory check-spares SPARES_DB=$$db || failed=1; \
	done; test $$failed -eq 0

$(SPARE_FLOPS): $(SPARE_LIST)
	mkdir -p $(CHECKS_DIR)
	awk '$$6 == "spare" && $$2 ~ /^SDFH/ {print $$1}' $< > $@
	test -s $@

# project checks: scan shift, reset, clock tree, utilization, SLVT share and latency, each on the
# latest database that exists (final, then clock tree, then placement)
CHECKS_DIR := $(BUILD)/checks
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb) $(PLACE_DB))
SCAN_NETLIST ?= $(wildcard $(BUILD)/final/bolgatanga.v)
CLOCK_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb $(BUILD)/cts/bolgatanga.odb))
CLOCK_SPEF ?=
CLOCK_NEW_SINKS ?= $(SPARE_FLOPS)
VT_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb $(BUILD)/cts/bolgatanga.odb) $(PLACE_DB))
PROJECT_CHECKS := check-scan check-reset check-clock check-utilization check-vt check-latency

.PHONY: project-checks $(PROJECT_CHECKS)

check-scan:
	python3 scripts/check_scan.py --db $(SCAN_DB) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) --out $(CHECKS_DIR)/scan

check-reset:
	scripts/check_reset.sh -o $(CHECKS_DIR)/reset

check-clock: $(SPARE_FLOPS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_NEW_SINKS=$(CLOCK_NEW_SINKS) $(OPENROAD) scripts/check_clock.tcl

check-utilization:
	UTIL_FLOORPLAN_DB=$(FLOORPLAN_DB) $(if $(UTIL_LATER_DBS),UTIL_LATER_DBS="$(UTIL_LATER_DBS)") \
	  $(OPENROAD) scripts/check_utilization.tcl

check-vt:
	VT_DB=$(VT_DB) $(OPENROAD) scripts/check_vt.tcl

# The latency check reads the bench logs, so the bench runs first.
check-latency: bench
	python3 scripts/check_latency.py

project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "project checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "project checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing of the routed base at 940 ps, the ECO's target, at SS (setup and hold) and FF (hold).
OUTLOOK_PERIOD ?= 940
OUTLOOK_DIR := $(BUILD)/outlook

.PHONY: outlook
outlook: $(FINAL_DB)
	mkdir -p $(OUTLOOK_DIR)
	@for corner in SS FF; do \
	  OUTLOOK_DB=$(FINAL_DB) OUTLOOK_PERIOD=$(OUTLOOK_PERIOD) OUTLOOK_CORNER=$$corner \
	  OUTLOOK_REPORT=$(OUTLOOK_DIR)/$$corner.rpt $(OPENROAD) flow/outlook.tcl > $(OUTLOOK_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(OUTLOOK_DIR)/$$corner.log; exit 1; }; \
	  cat $(OUTLOOK_DIR)/$$corner.rpt; \
	done

# Sign-off: every stage of the base to its GDS, the base (980 ps) with every signoff check and the
# project's own checks, then the 940 ps ECO revision likewise. It runs outside CI; a failing step
# does not stop the others. SIGNOFF_FLAGS and SIGNOFF_ECO_FLAGS pass --release or --record to the
# two configurations' runs.
SIGNOFF_OUT := $(BUILD)/signoff/bolgatanga
SIGNOFF_STEPS := signoff-run base-checks signoff-eco-run eco-checks

.PHONY: signoff signoff-run signoff-base base-checks
# The fault gated_spare_flop reads the spare flop list, which the project checks would otherwise
# write only after this step; a clean build therefore makes it first.
signoff-run: $(FINAL_GDS) views-980 $(SPARE_FLOPS)
	$(SIGNOFF) run signoff/bolgatanga.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# project checks on the base; the clock check confirms that each spare flop hangs on the ungated
# branch, and the spare check runs on every stage's database
BASE_CHECKS := $(PROJECT_CHECKS) check-spares-stages outlook
base-checks: $(FINAL_GDS)
	@passed=0; failed=0; \
	for check in $(BASE_CHECKS); do \
	  echo "base checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check CLOCK_NEW_SINKS=$(SPARE_FLOPS) \
	      UTIL_LATER_DBS="$(PLACE_DB) $(CTS_DB) $(FINAL_DB)"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "base checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

BASE_STEPS := signoff-run base-checks
signoff-base: $(FINAL_GDS)
	@passed=0; failed=0; \
	for step in $(BASE_STEPS); do \
	  echo "signoff-base: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-base: $$step failed"; fi; \
	done; \
	echo "signoff-base: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each step prints its start time and the machine's load, for the run record.
signoff:
	@echo "signoff: base stages start $$(date -u '+%F %T'), load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	$(MAKE) --no-print-directory $(FINAL_GDS) || exit 1; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step start $$(date -u '+%F %T'), load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: end $$(date -u '+%F %T'), load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The 940 ps ECO revision (signoff/bolgatanga_eco.toml): rounds on the base's final database, each in eco/, each saving its own database under build/eco940/; the last round's
# is the revision's final. Round 0 is that database timed at 940 ps, and its hold margins bind every
# later round.
ECO_REV_DIR := $(BUILD)/eco940
ECO_REV_FINAL_DIR := $(ECO_REV_DIR)/final
ECO_REV_FINAL := $(ECO_REV_FINAL_DIR)/bolgatanga.odb
ECO_LAST_ROUND := r1
ECO_SIGNOFF_OUT := $(BUILD)/signoff/bolgatanga_eco
ECO_TIMING := eco/timing.tcl eco/summary.sh $(FLOW_COMMON) $(SDC)

$(eval $(call content_stamp,eco_r0,eco/round0.sh $(ECO_TIMING)))
$(eval $(call content_stamp,eco_r1,eco/round1.sh eco/vt_swap.tcl flow/gds.py $(ECO_TIMING)))

$(ECO_REV_DIR)/r0/bolgatanga.odb: $(FINAL_GDS) $(STAMPS)/eco_r0.sha
	OPENROAD="$(OPENROAD)" eco/round0.sh $(FINAL_DIR) $(ECO_REV_DIR)/r0

$(ECO_REV_DIR)/r1/bolgatanga.odb: $(ECO_REV_DIR)/r0/bolgatanga.odb $(STAMPS)/eco_r1.sha
	OPENROAD="$(OPENROAD)" eco/round1.sh $(ECO_REV_DIR)/r0 $(ECO_REV_DIR)/r0 $(ECO_REV_DIR)/r1

$(ECO_REV_FINAL): $(ECO_REV_DIR)/$(ECO_LAST_ROUND)/bolgatanga.odb
	rm -rf $(ECO_REV_FINAL_DIR)
	mkdir -p $(ECO_REV_FINAL_DIR)
	cp $(addprefix $(ECO_REV_DIR)/$(ECO_LAST_ROUND)/bolgatanga,.odb .def .v .gds) $(ECO_REV_FINAL_DIR)/

.PHONY: eco-revision signoff-eco signoff-eco-run eco-checks check-frozen-macros check-eco-budget
eco-revision: $(ECO_REV_FINAL)

FM_BASE_DB ?= $(FINAL_DB)
FM_ECO_DB ?= $(ECO_REV_FINAL)
check-frozen-macros:
	FM_BASE=$(FM_BASE_DB) FM_ECO=$(FM_ECO_DB) $(OPENROAD) scripts/check_frozen_macros.tcl

# touched cells within 4% of the base's placed standard cells, and flops, clock tree, ports, pins and
# outline unchanged
check-eco-budget:
	ECO_BASE=$(FINAL_DB) ECO_FINAL=$(ECO_REV_FINAL) $(OPENROAD) scripts/check_eco_budget.tcl

signoff-eco-run: $(ECO_REV_FINAL) views-940
	$(SIGNOFF) run signoff/bolgatanga_eco.toml -j 8 $(SIGNOFF_ECO_FLAGS) --out $(ECO_SIGNOFF_OUT)

# project checks on the revision's final database; the clock check's port limit does not follow the
# period, so it holds at 940 ps as at 980
ECO_CHECKS := check-scan check-clock check-utilization check-vt check-frozen-macros check-eco-budget check-spares
eco-checks: $(ECO_REV_FINAL)
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "eco checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_DB=$(ECO_REV_FINAL) SCAN_NETLIST=$(ECO_REV_FINAL_DIR)/bolgatanga.v \
	      CLOCK_DB=$(ECO_REV_FINAL) VT_DB=$(ECO_REV_FINAL) SPARES_DB=$(ECO_REV_FINAL) \
	      CHECKS_DIR=$(BUILD)/checks_eco SPARE_FLOPS=$(SPARE_FLOPS) \
	      UTIL_LATER_DBS="$(PLACE_DB) $(CTS_DB) $(FINAL_DB) $(ECO_REV_FINAL)"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ECO_SIGNOFF_STEPS := signoff-eco-run eco-checks
signoff-eco: $(ECO_REV_FINAL)
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "signoff-eco: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-eco: $$step failed"; fi; \
	done; \
	echo "signoff-eco: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of each revision's final database: abstract LEF, Liberty and SPEF at SS, TT and FF,
# and the SDC of both modes. GDS and netlist come from the final stage. The 980 ps package is the
# base's (build/views/980) and the 940 ps package the ECO revision's.
VIEWS_SESSIONS := SS:func TT:func FF:func SS:shift
VIEWS_NAMES := .lef _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc

$(eval $(call content_stamp,views,flow/views.tcl $(FLOW_COMMON) $(SDC)))

# views_rule: folder, period in ps, final database
define views_rule
$(BUILD)/views/$(1)/files.txt: $(3) $(STAMPS)/views.sha
	rm -rf $(BUILD)/views/$(1)
	mkdir -p $(BUILD)/views/$(1)
	@for session in $(VIEWS_SESSIONS); do \
	  corner=$$$${session%:*}; mode=$$$${session#*:}; log=$(BUILD)/views/$(1)/$$$${corner}_$$$$mode.log; \
	  VIEWS_DB=$(3) VIEWS_DIR=$(BUILD)/views/$(1) VIEWS_PERIOD=$(2) VIEWS_CORNER=$$$$corner VIEWS_MODE=$$$$mode \
	    $(OPENROAD) flow/views.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep -h 'FLW-00' $$$$log | sed "s/^/views $(1) $$$$corner $$$$mode: /"; \
	done
	@missing=0; for name in $(VIEWS_NAMES); do \
	  file=$(BUILD)/views/$(1)/bolgatanga$$$$name; \
	  if [ -s $$$$file ]; then echo "views $(1): wrote $$$$file ($$$$(wc -c < $$$$file) bytes)"; \
	  else echo "views $(1): $$$$file is missing or empty"; missing=1; fi; \
	done > $$@.new; cat $$@.new; test $$$$missing -eq 0
	mv $$@.new $$@
endef

$(eval $(call views_rule,980,980,$(FINAL_DB)))
$(eval $(call views_rule,940,940,$(ECO_REV_FINAL)))

.PHONY: views views-980 views-940 handoff commit-views
views-980: $(BUILD)/views/980/files.txt
views-940: $(BUILD)/views/940/files.txt
views: views-980 views-940

# The small views of both revisions are kept in views/; signoff's rebuilt check compares them with
# the ones just built. After a change that moves them, copy them in with make commit-views.
COMMITTED_VIEWS := .lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
commit-views: views
	@for revision in 980 940; do \
	  mkdir -p views/$$revision; \
	  for name in $(COMMITTED_VIEWS); do cp $(BUILD)/views/$$revision/bolgatanga$$name views/$$revision/; done; \
	done
	git status --short views

# Hand-off: one folder per deliverable revision with its database, GDS, netlist, views, spare list,
# limits, ECO scripts, runs table and a manifest of checksums.
HANDOFF_DIR := $(BUILD)/handoff

handoff: views
	OPENROAD="$(OPENROAD)" flow/handoff.sh 980 $(FINAL_DIR) $(BUILD)/views/980 signoff/bolgatanga.toml $(HANDOFF_DIR)/bolgatanga_980
	OPENROAD="$(OPENROAD)" flow/handoff.sh 940 $(ECO_REV_FINAL_DIR) $(BUILD)/views/940 signoff/bolgatanga_eco.toml $(HANDOFF_DIR)/bolgatanga_940

# Wrapper halves of the proofs that no port sequence shows control mutants 97 and 105.
# Each proof must end PASS, each cover run must reach every cover, and the run that allows
# one-cycle resets must find a counterexample. The proof script reads the mutant copies from
# build/formal/mutants.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TASKS := mutant97:PASS mutant97_cover:PASS mutant105:PASS mutant105_cover:PASS mutant105_one_cycle_reset:FAIL

.PHONY: formal-e7
formal-e7:
	tests/formal/make_mutants.sh build/formal/mutants
	@mkdir -p $(FORMAL_DIR); failed=0; \
	for entry in $(FORMAL_TASKS); do \
	  task=$${entry%:*}; expected=$${entry#*:}; \
	  timeout 1900 sby -f -d $(FORMAL_DIR)/$$task tests/formal/e7_wrappers.sby $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL_DIR)/$$task.log | tail -1); \
	  grep -h 'summary: \(successful\|engine_0 (\|  failed\|  reached\)' $(FORMAL_DIR)/$$task.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ "$$result" = "$$expected" ]; then echo "formal-e7: $$task $$result, as expected"; \
	  else echo "formal-e7: $$task $${result:-gave no result}, expected $$expected"; failed=1; fi; \
	done; \
	test $$failed -eq 0
