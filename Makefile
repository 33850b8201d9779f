# FSST predicate engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN    := fsst_engine
NUM_CORES ?= 8
LANES     ?= 3
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE  ?= constraints/$(DESIGN).sdc
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

BUILD := $(abspath $(BUILD_DIR))

# Cells kept from synthesis
# DFFHQx4 has no scan twin, and SLVT is left to timing repair, which uses it
# only on paths that need it. The rest is the platform's own list.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE    := $(PLATFORM_DONT_USE) DFFHQx4* *_ASAP7_75t_SL
REPAIR_DONT_USE   := $(PLATFORM_DONT_USE) DFFHQx4*

# ORFS runs synthesis only
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/orfs \
  RESULTS_DIR=$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  LANES=$(LANES) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"

orfs_variable = $(shell $(ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

# Environment of the project's own stages
STAGE_ENV = \
  BUILD_DIR=$(BUILD) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LIB_FILES="$(call orfs_variable,LIB_FILES)" \
  MIN_ROUTING_LAYER=$(call orfs_variable,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call orfs_variable,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call orfs_variable,MIN_CLK_ROUTING_LAYER) \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  DONT_USE_CELLS="$(REPAIR_DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

# Arguments: script, log, extra settings
openroad_stage = $(STAGE_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
  flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log

# Run a stage when its inputs change
# A stage is redone when the hash of its input files and settings differs
# from the one stored when it last passed, never because of a date. Each
# stage hashes the stored hash of the stage before it, so a change runs
# every stage downstream.
# Stages take a lock on the build folder, so that two runs in one checkout
# wait for each other, and the later one finds the work done.
# Arguments: stage, input files, settings, output, command
define stage
	@mkdir -p $(BUILD)/logs
	@exec 9>$(BUILD)/stage.lock; \
	flock -n 9 || { echo "$(1): waiting for another run in $(BUILD_DIR)"; flock 9; }; \
	hash=$$( { echo "$(3)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(BUILD)/$(1).hash; \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  test -f $(4) || { echo "$(1): $(notdir $(4)) was not written"; exit 1; }; \
	  echo $$hash > $(BUILD)/$(1).hash; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan pdn scan place global-place ci-flow check-floorplan bump-sources check-bump-sources cts global-route route route-report hold-fix gds

synth:
	$(call stage,synth,$(RTL_FILES) flow/config.mk,$(LANES) $(SYNTH_DONT_USE),$(BUILD)/1_synth.odb,\
	  rm -f $(BUILD)/1_* && $(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log && \
	  grep -A3 -E "Number of cells|cells$$" $(BUILD)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt | head -4)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.hash flow/floorplan.tcl,,$(BUILD)/2_floorplan.odb,\
	  $(call openroad_stage,floorplan,floorplan))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.hash flow/pdn.tcl flow/pdn_grid.tcl,,$(BUILD)/3_pdn.odb,\
	  $(call openroad_stage,pdn,pdn))

scan: pdn
	$(call stage,scan,$(BUILD)/pdn.hash flow/scan_swap.tcl,,$(BUILD)/4_scan.odb,\
	  $(call openroad_stage,scan_swap,scan))

place: scan
	$(call stage,place,$(BUILD)/scan.hash flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE),$(REPAIR_DONT_USE),$(BUILD)/5_place.odb,\
	  $(call openroad_stage,place,place))

cts: place
	$(call stage,cts,$(BUILD)/place.hash flow/cts.tcl flow/clock_gates.tcl flow/scan_restitch.tcl flow/balance.tcl flow/port_skew.tcl flow/port_registers.tcl flow/report.tcl $(SDC_FILE),$(REPAIR_DONT_USE),$(BUILD)/6_cts.odb,\
	  $(call openroad_stage,cts,cts))

global-route: cts
	$(call stage,global-route,$(BUILD)/cts.hash flow/global_route.tcl flow/hold_guard.tcl flow/report.tcl $(SDC_FILE),$(REPAIR_DONT_USE),$(BUILD)/7_1_global_route.odb,\
	  $(call openroad_stage,global_route,global-route))

route: global-route
	$(call stage,route,$(BUILD)/global-route.hash flow/detail_route.tcl,,$(BUILD)/7_route.odb,\
	  $(call openroad_stage,detail_route,route))

# Report the routed design with extracted wires, and draw it
route-report: route
	$(call stage,route-report,$(BUILD)/route.hash flow/route_report.tcl flow/report.tcl $(SDC_FILE),,$(BUILD)/7_route.spef,\
	  $(call openroad_stage,route_report,route-report))

# Repair the last hold misses on the routed database
# Global route repairs hold with a guard at the SRAMs and the input
# registers (flow/hold_guard.tcl), so that the routed design should need no
# repair here; a stage that changes no cell skips the router. The stage
# repairs hold at FF with no margin, so that it adds cells only where
# sign-off would miss: with a 10 ps margin it put 202 hold cells on a routed
# base that held by +1.3 ps (runs/power-grid.rst). It repairs setup at SS
# against the base's own period, routes the changed nets and extracts. Setup at 833.3 ps is left to the ECO
# rounds. The flow's routed timing equals sign-off's (runs/flow-vs-signoff.rst),
# so the round's 3 ps setup margin covers only the global-route estimate of
# the nets that the stage changes. It also buffers the nets whose extracted
# slew or load is over the limit, and puts each input port's buffer in front
# of a flop that scan stitching left on the port's net (eco/round.tcl). Its
# output is the signed-off base and the ECO's start.
HOLD_FIX_REPAIR      := setup hold slew ports
HOLD_FIX_PERIOD_PS   := 869.6
HOLD_FIX_HOLD_MARGIN := 0
hold-fix: route-report
	$(call stage,hold-fix,$(BUILD)/route-report.hash $(ECO_SCRIPTS) eco/hold_fix.reroute flow/report.tcl $(SDC_FILE),$(REPAIR_DONT_USE) $(HOLD_FIX_REPAIR) $(HOLD_FIX_PERIOD_PS) $(HOLD_FIX_HOLD_MARGIN),$(BUILD)/8_hold_fix.odb,\
	  $(call repair_round,1,$(BUILD)/7_route,$(BUILD)/8_hold_fix,$(BUILD)/logs/hold-fix.log,\
	    ECO_REPAIR="$(HOLD_FIX_REPAIR)" ECO_PERIOD_PS=$(HOLD_FIX_PERIOD_PS) ECO_HOLD_MARGIN=$(HOLD_FIX_HOLD_MARGIN) \
	    ECO_REROUTE_LIST=$(abspath eco/hold_fix.reroute)))

# Run a repair round on a routed database, then route and extract it
# The router runs in a session of its own from the round's database, with
# every routed net held as fixed shapes, so that it routes only the nets
# that the round changed (eco/route.tcl). When it stops with DRT-1231, the
# session names the nets to route again and ends with exit code 3, and the
# router starts again, at most four times. A third session extracts and
# times the routed round (eco/extract.tcl).
# Arguments: round, start database and SPEF without suffix, output without
# suffix, log, settings
ECO_SCRIPTS := eco/round.tcl eco/swap.tcl eco/route.tcl eco/hold.tcl eco/extract.tcl eco/timing.tcl

repair_round = { rm -f $(3).swaps && \
  $(STAGE_ENV) $(5) ECO_ROUND=$(1) ECO_START_DB=$(2).odb ECO_START_SPEF=$(2).spef ECO_OUTPUT=$(3) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) eco/round.tcl 2>&1 | tee $(4) && \
  { [ ! -f $(3).swaps ] || $(STAGE_ENV) $(5) ECO_START_DB=$(2).odb ECO_OUTPUT=$(3) \
      $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) eco/swap.tcl 2>&1 | tee -a $(4); } && \
  rm -f $(3).reroute && \
  for attempt in 1 2 3 4; do \
    status=0; \
    $(STAGE_ENV) $(5) ECO_ROUND=$(1) ECO_OUTPUT=$(3) \
      $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) eco/route.tcl 2>&1 | tee -a $(4) || status=$$?; \
    [ $$status -eq 3 ] || break; \
  done && [ $$status -eq 0 ] && \
  $(STAGE_ENV) $(5) ECO_ROUND=$(1) ECO_OUTPUT=$(3) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl 2>&1 | tee -a $(4); }

# Stream the GDS with the platform's KLayout set-up
# The ORFS step reads 6_final.def from its results folder, so the routed DEF
# is handed to it in a folder of its own. KLayout finds the vias only in the
# technology LEF that do-klayout_tech copies, and without it drops every via
# with a warning alone, so the stage fails on that warning.
GDS_STEPS := do-klayout_tech do-klayout do-gds-merged

gds: hold-fix
	$(call stage,gds,$(BUILD)/hold-fix.hash,$(GDS_STEPS),$(BUILD)/gds/6_1_merged.gds,\
	  mkdir -p $(BUILD)/gds && cp $(BUILD)/8_hold_fix.def $(BUILD)/gds/6_final.def && \
	  $(ORFS) RESULTS_DIR=$(BUILD)/gds LOG_DIR=$(BUILD)/logs $(GDS_STEPS) 2>&1 | tee $(BUILD)/logs/gds.log && \
	  if grep -q "Invalid via name" $(BUILD)/logs/gds.log; then echo "gds: vias lost in streaming"; rm -f $(BUILD)/gds/6_1_merged.gds; exit 1; fi)

# Stop after global placement and the scan chains
global-place: scan
	$(call stage,global-place,$(BUILD)/scan.hash flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE),$(REPAIR_DONT_USE),$(BUILD)/5_1_global_place.odb,\
	  $(call openroad_stage,place,global-place,PLACE_STOP=global))

# Hold the globally placed design to its constraints and floorplan
# The stage itself stops on an unconstrained endpoint or an unconnected
# supply pin. A constraint that matches nothing only warns in OpenSTA, so
# the log is searched for it here.
ci-flow: global-place check-bump-sources
	@if grep -E "WARNING STA-[0-9]+\].*(not found|matched no)" $(BUILD)/logs/global-place.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; \
	fi
	@$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/floorplan/check_floorplan.py \
	  $(BUILD)/5_1_global_place.odb $(BUILD)/2_floorplan.odb flow/config.mk $(BUILD)/scan_chains.txt
	@$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/floorplan/grid_cuts_cases.py $(BUILD)/3_pdn.odb

# Write the bump feed points of the drop analysis from the power grid
# ci-flow fails when the committed list differs from the grid's.
POWER_SOURCES := signoff/$(DESIGN).power.toml

bump-sources: pdn
	$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/power/bump_sources.py \
	  $(BUILD)/3_pdn.odb $(POWER_SOURCES)

check-bump-sources: pdn
	@$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/power/bump_sources.py \
	  $(BUILD)/3_pdn.odb $(BUILD)/power_sources.toml
	@diff -q $(POWER_SOURCES) $(BUILD)/power_sources.toml > /dev/null || \
	  { echo "check-bump-sources: $(POWER_SOURCES) differs from the power grid; run make bump-sources"; exit 1; }
	@echo "check-bump-sources: $(POWER_SOURCES) matches the power grid"

check-floorplan: place
	@$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/floorplan/check_floorplan.py \
	  $(BUILD)/5_place.odb $(BUILD)/2_floorplan.odb flow/config.mk $(BUILD)/scan_chains.txt

# Checks of the RTL, the bench and the placed design
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := $(BUILD)/../signoff
SIGNOFF_JOBS   ?= $(NUM_CORES)

.PHONY: ci model bench bench-lanes4 xcheck crossing drc-cases early port-skew

model:
	python3 model/fsst_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

# Run every bench run at four lanes, with cases written for that count
bench-lanes4:
	LANES=4 BUILD_DIR=$(BUILD) bash tests/lanes/run.sh

xcheck:
	BUILD_DIR=$(BUILD) bash tests/xcheck/run.sh

crossing:
	BUILD_DIR=$(BUILD) bash tests/crossing/run.sh

# Run the grid deck on layouts with known faults
drc-cases:
	BUILD_DIR=$(BUILD) bash tests/drc/run.sh

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_1_global_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

ci: model bench xcheck crossing drc-cases early

# Hold the port registers to the ECO's skew limit at both corners
PORT_SKEW_DB ?= $(BUILD)/8_hold_fix.odb

port-skew:
	@for corner in SS FF; do \
	  $(STAGE_ENV) DATABASE=$(PORT_SKEW_DB) CORNER=$$corner SKEW_LIMIT_PS=41.7 \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) tests/clocks/port_skew.tcl \
	    2>&1 | grep -E "^(PASS|FAIL)|^ {6}|port_skew:" || exit 1; \
	done

# Shift a pattern through every scan chain of the routed netlist
# The chains are reordered by clock leaf in the tree stage, so the order
# written there is the one to shift.
.PHONY: scan-sim

scan-sim: hold-fix
	BUILD_DIR=$(BUILD) bash tests/scan/run.sh $(BUILD)/8_hold_fix.odb $(BUILD)/scan_chains_cts.txt

# Rebuild to GDS and run every sign-off check and the project's own
# Each check runs even when one before it fails, and the target fails if
# any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff signoff-base check-routed

check-routed: hold-fix
	@$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -python tests/floorplan/check_floorplan.py \
	  $(BUILD)/8_hold_fix.odb $(BUILD)/2_floorplan.odb flow/config.mk $(BUILD)/scan_chains_cts.txt

signoff-base: gds hold-fix
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory crossing || failed="$$failed crossing"; \
	$(MAKE) --no-print-directory check-routed || failed="$$failed check-routed"; \
	$(MAKE) --no-print-directory port-skew || failed="$$failed port-skew"; \
	python3 tests/power/ir_aim.py $(SIGNOFF_OUT)/full/report.json || failed="$$failed ir-aim"; \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi; \
	echo "make signoff-base: every check passed"

# Build and sign off both revisions, and write their hand-off views
# The base is built first. Its sign-off then runs beside the ECO rounds and
# the ECO's sign-off, each sign-off on SIGNOFF_SIDE_JOBS cores, so that the
# two together stay inside the machine's 15 cores; each writes its own log
# and both logs are printed when both have ended. Each part runs even when
# the other fails, and the target fails if any did.
SIGNOFF_SIDE_JOBS ?= 7

signoff:
	@$(MAKE) --no-print-directory gds hold-fix || { echo "make signoff: failed: base build"; exit 1; }; \
	failed=""; \
	echo "make signoff: base sign-off and ECO side by side, logs $(BUILD_DIR)/logs/signoff-base.log and signoff-eco.log"; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) > $(BUILD)/logs/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) > $(BUILD)/logs/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$base || failed="$$failed base"; \
	wait $$eco || failed="$$failed eco"; \
	for part in base eco; do echo "==== make signoff-$$part"; cat $(BUILD)/logs/signoff-$$part.log; done; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions signed off and their views written"

# Apply the release bars to both revisions
# Sign-off refuses --release together with --record, so the release runs
# come after the recorded ones of make signoff, side by side, each with its
# own folder and log. The target fails unless both pass.
.PHONY: release-check
release-check:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_SIDE_JOBS) --release --out $(SIGNOFF_OUT)/release > $(BUILD)/logs/release-base.log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_SIDE_JOBS) --release --out $(SIGNOFF_OUT)/release-eco > $(BUILD)/logs/release-eco.log 2>&1 & eco=$$!; \
	wait $$base || failed="$$failed base"; \
	wait $$eco || failed="$$failed eco"; \
	for part in base eco; do echo "==== signoff --release, $$part"; tail -n 3 $(BUILD)/logs/release-$$part.log; done; \
	if [ -n "$$failed" ]; then echo "make release-check: failed:$$failed"; exit 1; fi; \
	echo "make release-check: both revisions pass the release bars"

include eco/eco.mk
include flow/views.mk
