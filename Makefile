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

# release 1.3 functional revision: patched sources, synthesis and final database (below)
FIX_DIR := $(BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_DESIGN_JSON := eco/fix/design.json
FIX_PATCHES := $(sort $(wildcard eco/fix/*.patch))
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/bolgatanga.v
FIX_FINAL_DIR := $(FIX_DIR)/final
FIX_FINAL_DB := $(FIX_FINAL_DIR)/bolgatanga.odb
FIX_FINAL_GDS := $(FIX_FINAL_DIR)/bolgatanga.gds
FIX_ECO_DIR := $(FIX_DIR)/eco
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
$(eval $(call content_stamp,global,flow/global_place.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC)))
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

# The base's generator writes every case but the release 1.3 size case, whose files come from the
# patched generator (make fix-check-cases), so each compares only the files that it writes.
check-cases:
	rm -rf $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	@failed=0; for file in $(BUILD)/cases/*; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "check-cases: $$(basename $$file) differs"; failed=1; }; \
	done; test $$failed -eq 0

# the top-level testbench on the RTL, outside sign-off
BENCH_DIR := $(BUILD)/bench
BENCH_CASES := workload estimator reset pairing upsampler status waits registers extremes lines random
BENCH_FILES := tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_L.v tb/bolgatanga_tb.sv

$(BENCH_DIR)/bolgatanga_tb: $(RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bolgatanga_tb --Mdir $(BENCH_DIR)/obj -o ../bolgatanga_tb \
	  $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_DIR)/bolgatanga_tb
	@failed=0; for name in $(BENCH_CASES); do \
	  $(BENCH_DIR)/bolgatanga_tb +case=$$name +period_ns=0.98 > $(BENCH_DIR)/$$name.log 2>&1; \
	  result=$$(grep '^BENCH ' $(BENCH_DIR)/$$name.log | tail -1 | grep -c 'BENCH PASS' || true); \
	  grep -h FIGURE $(BENCH_DIR)/$$name.log || true; \
	  if [ "$$result" = 1 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then echo "$$name: pass"; else echo "$$name: FAIL"; failed=1; fi; \
	done; test $$failed -eq 0

# sign-off checks that need only the sources
function:
	$(SIGNOFF) run signoff/bolgatanga.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# continuous integration: every step runs, and the last line counts them
CI_STEPS := check-cases fix-check-cases function fix-function-ci formal-e7 flow-ci early check-floorplan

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
$(eval $(call content_stamp,eco,flow/hold_eco.sh flow/hold_endpoints.tcl flow/hold_eco.tcl $(BACKEND_COMMON)))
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
	python3 scripts/hold_buffers.py --db $(FINAL_DB) --cts-db $(CTS_DB) --route-db $(ROUTE_DIR)/global.odb \
	  --spef $(ECO_DIR)/after.spef --out $(BUILD)/hold_buffers

# project checks: scan shift, reset, clock tree, utilization, SLVT share and latency, each on the
# latest database that exists (final, then clock tree, then placement)
CHECKS_DIR := $(BUILD)/checks
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb) $(PLACE_DB))
SCAN_NETLIST ?= $(wildcard $(BUILD)/final/bolgatanga.v)
CLOCK_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb $(BUILD)/cts/bolgatanga.odb))
CLOCK_SPEF ?=
CLOCK_NEW_SINKS ?=
VT_DB ?= $(firstword $(wildcard $(BUILD)/final/bolgatanga.odb $(BUILD)/cts/bolgatanga.odb) $(PLACE_DB))
PROJECT_CHECKS := check-scan check-reset check-clock check-utilization check-vt check-latency

.PHONY: project-checks $(PROJECT_CHECKS)

check-scan:
	python3 scripts/check_scan.py --db $(SCAN_DB) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) --out $(CHECKS_DIR)/scan

check-reset:
	scripts/check_reset.sh -o $(CHECKS_DIR)/reset

check-clock:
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

# Sign-off of release 1.3: every stage of the base to its GDS, the base's identity with release 1.2
# by checksum, then the 980 ps functional revision and the 940 ps ECO revision, each with every
# signoff check and the project's own checks. The base's identity and the functional revision's
# sign-off run side by side. It runs outside CI; a failing step does not stop the others.
# make signoff-base signs off the base alone, as in release 1.2.
SIGNOFF_OUT := $(BUILD)/signoff/bolgatanga
FIX_SIGNOFF_OUT := $(BUILD)/signoff/bolgatanga_fix
SIGNOFF_STEPS := base-and-fix fix-checks signoff-eco-run eco-checks

.PHONY: signoff signoff-run signoff-base signoff-fix-run fix-checks base-and-fix check-fix-touched
# SIGNOFF_FLAGS, SIGNOFF_FIX_FLAGS and SIGNOFF_ECO_FLAGS pass --release or --record (one of them a
# run) to the three configurations' runs.
signoff-run: $(FINAL_GDS) views-base
	$(SIGNOFF) run signoff/bolgatanga.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

BASE_STEPS := signoff-run project-checks outlook
signoff-base: $(FINAL_GDS)
	@passed=0; failed=0; \
	for step in $(BASE_STEPS); do \
	  echo "signoff-base: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-base: $$step failed"; fi; \
	done; \
	echo "signoff-base: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-fix-run: $(FIX_FINAL_GDS) views-980
	$(SIGNOFF) run signoff/bolgatanga_fix.toml -j 8 $(SIGNOFF_FIX_FLAGS) --out $(FIX_SIGNOFF_OUT)

# the base's identity (its views on two threads) beside the functional revision's sign-off
base-and-fix: $(FIX_FINAL_GDS)
	@BOLGATANGA_THREADS=2 $(MAKE) --no-print-directory base-identity > $(BUILD)/check_base_identity.log 2>&1 & \
	identity=$$!; \
	$(MAKE) --no-print-directory signoff-fix-run; fix=$$?; \
	wait $$identity; base=$$?; \
	cat $(BUILD)/check_base_identity.log; \
	test $$fix -eq 0 -a $$base -eq 0

# project checks on the functional revision's final database; the clock check also confirms that
# no clock gate is upstream of a flop that the patch adds
FIX_CHECKS := check-scan check-clock check-utilization check-vt check-frozen-macros check-fix-touched
fix-checks: $(FIX_FINAL_GDS)
	@passed=0; failed=0; \
	for check in $(FIX_CHECKS); do \
	  echo "fix checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_DB=$(FIX_FINAL_DB) SCAN_NETLIST=$(FIX_FINAL_DIR)/bolgatanga.v \
	      CLOCK_DB=$(FIX_FINAL_DB) CLOCK_NEW_SINKS=$(FIX_ECO_DIR)/new_sinks.txt VT_DB=$(FIX_FINAL_DB) \
	      CHECKS_DIR=$(BUILD)/checks_fix FM_BASE_DB=$(FINAL_DB) FM_ECO_DB=$(FIX_FINAL_DB) \
	      UTIL_LATER_DBS="$(PLACE_DB) $(CTS_DB) $(FINAL_DB) $(FIX_FINAL_DB)"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "fix checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# cells touched by the functional change within 1% of the base's, no start cell moved, the count
# set beside the estimate made before the change
check-fix-touched:
	ECO_BASE=$(FINAL_DB) ECO_FINAL=$(FIX_FINAL_DB) ECO_SHARE=0.01 ECO_NO_MOVES=1 \
	  ECO_NEW_FLOPS=$(FIX_ECO_DIR)/new_sinks.txt ECO_ESTIMATE=$(FIX_ECO_DIR)/estimate.txt \
	  $(OPENROAD) scripts/check_eco_budget.tcl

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

# The 940 ps ECO revision (signoff/bolgatanga_eco.toml): rounds on the 980 ps functional revision's
# final database, each in eco/, each saving its own database under build/eco940/; the last round's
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

$(ECO_REV_DIR)/r0/bolgatanga.odb: $(FIX_FINAL_GDS) $(STAMPS)/eco_r0.sha
	OPENROAD="$(OPENROAD)" eco/round0.sh $(FIX_FINAL_DIR) $(ECO_REV_DIR)/r0

$(ECO_REV_DIR)/r1/bolgatanga.odb: $(ECO_REV_DIR)/r0/bolgatanga.odb $(STAMPS)/eco_r1.sha
	OPENROAD="$(OPENROAD)" eco/round1.sh $(ECO_REV_DIR)/r0 $(ECO_REV_DIR)/r0 $(ECO_REV_DIR)/r1

$(ECO_REV_FINAL): $(ECO_REV_DIR)/$(ECO_LAST_ROUND)/bolgatanga.odb
	rm -rf $(ECO_REV_FINAL_DIR)
	mkdir -p $(ECO_REV_FINAL_DIR)
	cp $(addprefix $(ECO_REV_DIR)/$(ECO_LAST_ROUND)/bolgatanga,.odb .def .v .gds) $(ECO_REV_FINAL_DIR)/

.PHONY: eco-revision signoff-eco signoff-eco-run eco-checks check-frozen-macros check-eco-budget
eco-revision: $(ECO_REV_FINAL)

FM_BASE_DB ?= $(FIX_FINAL_DB)
FM_ECO_DB ?= $(ECO_REV_FINAL)
check-frozen-macros:
	FM_BASE=$(FM_BASE_DB) FM_ECO=$(FM_ECO_DB) $(OPENROAD) scripts/check_frozen_macros.tcl

# touched cells within 4% of the functional revision's, and flops, clock tree, ports, pins and
# outline unchanged
check-eco-budget:
	ECO_BASE=$(FIX_FINAL_DB) ECO_FINAL=$(ECO_REV_FINAL) $(OPENROAD) scripts/check_eco_budget.tcl

signoff-eco-run: $(ECO_REV_FINAL) views-940
	$(SIGNOFF) run signoff/bolgatanga_eco.toml -j 8 $(SIGNOFF_ECO_FLAGS) --out $(ECO_SIGNOFF_OUT)

# project checks on the revision's final database; the clock check's port limit does not follow the
# period, so it holds at 940 ps as at 980
ECO_CHECKS := check-scan check-clock check-utilization check-vt check-frozen-macros check-eco-budget
eco-checks: $(ECO_REV_FINAL)
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "eco checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_DB=$(ECO_REV_FINAL) SCAN_NETLIST=$(ECO_REV_FINAL_DIR)/bolgatanga.v \
	      CLOCK_DB=$(ECO_REV_FINAL) VT_DB=$(ECO_REV_FINAL) CHECKS_DIR=$(BUILD)/checks_eco \
	      UTIL_LATER_DBS="$(PLACE_DB) $(CTS_DB) $(FINAL_DB) $(FIX_FINAL_DB) $(ECO_REV_FINAL)"; then \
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
# functional revision's (build/views/980) and the 940 ps package the ECO revision's; the base's
# views (build/views/base) only show that the base is release 1.2's.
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

$(eval $(call views_rule,base,980,$(FINAL_DB)))
$(eval $(call views_rule,980,980,$(FIX_FINAL_DB)))
$(eval $(call views_rule,940,940,$(ECO_REV_FINAL)))

.PHONY: views views-base views-980 views-940 handoff commit-views check-base-identity base-identity
views-base: $(BUILD)/views/base/files.txt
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

# Hand-off: one folder per deliverable revision with its database, GDS, netlist, views, limits,
# ECO scripts, runs table and a manifest of checksums.

# The rebuilt base against release 1.2's hand-off manifest (run r11)
check-base-identity:
	scripts/check_base_identity.sh runs/r11_handoff_980.txt runs/r11_spef_body_980.txt $(FINAL_DIR) $(BUILD)/views/base

base-identity: $(FINAL_GDS) views-base
	$(MAKE) --no-print-directory check-base-identity
HANDOFF_DIR := $(BUILD)/handoff

handoff: views
	flow/handoff.sh 980 $(FIX_FINAL_DIR) $(BUILD)/views/980 signoff/bolgatanga_fix.toml $(HANDOFF_DIR)/bolgatanga_980
	flow/handoff.sh 940 $(ECO_REV_FINAL_DIR) $(BUILD)/views/940 signoff/bolgatanga_eco.toml $(HANDOFF_DIR)/bolgatanga_940

# Release 1.3 functional revision (980 ps): the patches in eco/fix/ applied to a copy of the RTL,
# bench and model, synthesized with the base's script, and built into the base's final database by
# a functional ECO (eco/fix/functional.sh).

$(eval $(call content_stamp,fix_src,$(FIX_PATCHES) $(RTL) tb/bolgatanga_tb.sv model/bolgatanga_model.py tests/gen_cases.py))
$(eval $(call content_stamp,fix_synth,flow/synth.tcl flow/abc.script $(FLOW_COMMON) $(FIX_DESIGN_JSON) $(FIX_PATCHES) $(RTL)))

.PHONY: fix-sources fix-synth
fix-sources: $(FIX_SRC)/files.txt
fix-synth: $(FIX_SYNTH_NETLIST)

$(FIX_SRC)/files.txt: $(STAMPS)/fix_src.sha
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)/tests
	cp -r rtl tb model $(FIX_SRC)/
	cp tests/gen_cases.py $(FIX_SRC)/tests/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; done
	cd $(FIX_SRC) && find . -type f | sort > files.txt

$(FIX_SYNTH_NETLIST): $(FIX_SRC)/files.txt $(STAMPS)/fix_synth.sha
	mkdir -p $(FIX_SYNTH_DIR)
	DESIGN_JSON=$(FIX_DESIGN_JSON) SYNTH_DIR=$(FIX_SYNTH_DIR) $(YOSYS) -c flow/synth.tcl > $(FIX_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FIX_SYNTH_DIR)/synth.log; exit 1)
	cat $(FIX_SYNTH_DIR)/units.rpt

fix-check-cases: $(FIX_SRC)/files.txt
	rm -rf $(FIX_DIR)/cases
	python3 $(FIX_SRC)/tests/gen_cases.py --out $(FIX_DIR)/cases > /dev/null
	diff -rq tests/cases $(FIX_DIR)/cases

# the patched bench on the patched RTL, outside sign-off
FIX_BENCH_DIR := $(FIX_DIR)/bench
FIX_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN_JSON)"))["files"]))')
FIX_BENCH_CASES := $(BENCH_CASES) size

$(FIX_BENCH_DIR)/bolgatanga_tb: $(FIX_SRC)/files.txt
	mkdir -p $(FIX_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bolgatanga_tb --Mdir $(FIX_BENCH_DIR)/obj -o ../bolgatanga_tb \
	  $(FIX_RTL) $(addprefix $(FIX_SRC)/,$(BENCH_FILES)) > $(FIX_BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(FIX_BENCH_DIR)/build.log; exit 1)

.PHONY: fix-check-cases fix-bench fix-function fix-function-ci
fix-bench: $(FIX_BENCH_DIR)/bolgatanga_tb
	@failed=0; for name in $(FIX_BENCH_CASES); do \
	  $(FIX_BENCH_DIR)/bolgatanga_tb +case=$$name +period_ns=0.98 > $(FIX_BENCH_DIR)/$$name.log 2>&1; \
	  result=$$(grep '^BENCH ' $(FIX_BENCH_DIR)/$$name.log | tail -1 | grep -c 'BENCH PASS' || true); \
	  if [ "$$result" = 1 ] && ! grep -q 'BENCH FAIL' $(FIX_BENCH_DIR)/$$name.log; then echo "$$name: pass"; else echo "$$name: FAIL"; failed=1; fi; \
	done; test $$failed -eq 0

# the patched bench on the patched RTL in CI
fix-function-ci: $(FIX_SRC)/files.txt
	$(SIGNOFF) run signoff/bolgatanga_fix.toml --only lock,design,bench --out $(BUILD)/signoff/fix_ci

# sign-off checks of the patched sources
fix-function: $(FIX_SRC)/files.txt
	$(SIGNOFF) run signoff/bolgatanga_fix.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fix_function

# The functional ECO: the patch is found by simulation (eco/fix/netlist_patch.py), then built,
# placed, repaired and routed on the base's final database in one session (eco/fix/functional.tcl).
# The final stage's script adds the fillers and writes the DEF and the netlist.
$(eval $(call content_stamp,fix_eco,eco/fix/netlist_patch.py eco/fix/functional.tcl $(BACKEND_COMMON)))

$(FIX_ECO_DIR)/bolgatanga.odb: $(FIX_SYNTH_NETLIST) $(FINAL_GDS) $(STAMPS)/fix_eco.sha
	rm -rf $(FIX_ECO_DIR)
	mkdir -p $(FIX_ECO_DIR)
	openroad -python -no_splash -exit eco/fix/netlist_patch.py $(FINAL_DB) $(FIX_SYNTH_NETLIST) $(FIX_ECO_DIR) \
	  > $(FIX_ECO_DIR)/patch.log 2>&1 || (tail -20 $(FIX_ECO_DIR)/patch.log; exit 1)
	grep -h 'registers:\|patch:' $(FIX_ECO_DIR)/patch.log
	FIX_DB=$(FINAL_DB) FIX_PATCH=$(FIX_ECO_DIR)/patch.json FIX_OUT=$(FIX_ECO_DIR) \
	  $(OPENROAD) eco/fix/functional.tcl > $(FIX_ECO_DIR)/functional.log 2>&1 \
	  || (tail -20 $(FIX_ECO_DIR)/functional.log; exit 1)
	grep -h 'FLW-01[5-6][0-9]' $(FIX_ECO_DIR)/functional.log

$(FIX_FINAL_DB): $(FIX_ECO_DIR)/bolgatanga.odb $(STAMPS)/final.sha
	mkdir -p $(FIX_FINAL_DIR)
	ECO_DB=$(FIX_ECO_DIR)/bolgatanga.odb FINAL_DIR=$(FIX_FINAL_DIR) $(OPENROAD) flow/final.tcl \
	  > $(FIX_FINAL_DIR)/final.log 2>&1 || (tail -20 $(FIX_FINAL_DIR)/final.log; exit 1)

$(FIX_FINAL_GDS): $(FIX_FINAL_DB) $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py -rd def_file=$(FIX_FINAL_DIR)/bolgatanga.def -rd gds_file=$@ > $(FIX_FINAL_DIR)/gds.log 2>&1 \
	  || (tail -20 $(FIX_FINAL_DIR)/gds.log; exit 1)

.PHONY: fix-eco fix-final
fix-eco: $(FIX_ECO_DIR)/bolgatanga.odb
fix-final: $(FIX_FINAL_GDS)

# Wrapper halves of the proofs that no port sequence shows control mutants 96 and 104.
# Each proof must end PASS, each cover run must reach every cover, and the run that allows
# one-cycle resets must find a counterexample. The proof script reads the mutant copies from
# build/formal/mutants.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TASKS := mutant96:PASS mutant96_cover:PASS mutant104:PASS mutant104_cover:PASS mutant104_one_cycle_reset:FAIL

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
