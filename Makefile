# Elblag-TRIG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := elblag_trig
FLOW_DIR := build/flow
export FLOW_DIR

# The design's own settings: outline, SRAM rows, regions and pins
FLOW_CONFIG ?= elblag_trig
DESIGN_SETTINGS := flow/designs/$(FLOW_CONFIG).tcl
export FLOW_CONFIG

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
SIGNOFF := signoff

# RTL in the order that design.json gives, else every file in rtl/
BASE_RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(BASE_RTL_FILES)

FLOW_COMMON := flow/settings.tcl $(DESIGN_SETTINGS) flow/load.tcl constraints/func.sdc
SYNTH_V := $(FLOW_DIR)/synth/$(DESIGN).synth.v
stage_odb = $(FLOW_DIR)/$(1)/$(DESIGN).odb

.PHONY: synth floorplan scan grid place detail image unit-map buffer-causes ci-flow early check-flow check-floorplan test-check-floorplan clean FORCE

synth: $(SYNTH_V)
floorplan: $(call stage_odb,floorplan)
scan: $(call stage_odb,scan)
grid: $(call stage_odb,grid)
place: $(call stage_odb,place)
detail: $(call stage_odb,detail)

# Record a hash of the inputs' content, rewritten only when it changes, so
# that a stage is redone when its inputs change and never for a date alone
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Run one stage, with its log and its run time beside the checkpoint
define run_stage
@echo "$(1): started"
@start=$$(date +%s); \
  $(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; echo "$(1): failed, see $(@D)/$(1).log"; exit 1; }; \
  echo "$$(( $$(date +%s) - start ))" > $(@D)/seconds; \
  echo "$(1): done in $$(cat $(@D)/seconds) s"
endef

$(FLOW_DIR)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(FLOW_DIR)/synth/inputs.sha: $(FLOW_DIR)/rtl_files.txt $(RTL_FILES) flow/synth.tcl flow/synth.abc flow/settings.tcl $(DESIGN_SETTINGS) flow/settings/synth.tcl FORCE
	$(stamp)

$(SYNTH_V): $(FLOW_DIR)/synth/inputs.sha
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan, SRAMs and pins
$(FLOW_DIR)/floorplan/inputs.sha: $(SYNTH_V) flow/floorplan.tcl flow/antenna_lef.py flow/settings/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,floorplan): $(FLOW_DIR)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Scan flip-flops, before the grid
$(FLOW_DIR)/scan/inputs.sha: $(call stage_odb,floorplan) flow/scan.tcl flow/settings/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,scan): $(FLOW_DIR)/scan/inputs.sha
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# Power grid
$(FLOW_DIR)/grid/inputs.sha: $(call stage_odb,scan) flow/grid.tcl flow/settings/grid.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,grid): $(FLOW_DIR)/grid/inputs.sha
	$(call run_stage,grid,$(OPENROAD) flow/grid.tcl)

# Global placement and scan chains
$(FLOW_DIR)/place/inputs.sha: $(call stage_odb,grid) flow/place.tcl flow/fences.tcl flow/ties.tcl flow/stitch.tcl flow/settings/place.tcl flow/settings/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,place): $(FLOW_DIR)/place/inputs.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Repair and detailed placement
$(FLOW_DIR)/detail/inputs.sha: $(call stage_odb,place) flow/detail.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,detail): $(FLOW_DIR)/detail/inputs.sha
	$(call run_stage,detail,$(OPENROAD) flow/detail.tcl)

.PHONY: cts global-route route finish views signoff released-signoff extra-drc density-drc

cts: $(call stage_odb,cts)

# Clock trees, and repair at both corners
$(FLOW_DIR)/cts/inputs.sha: $(call stage_odb,detail) flow/cts.tcl flow/cts_shift.tcl flow/settings/cts.tcl flow/settings/place.tcl $(FLOW_COMMON) constraints/shift.sdc FORCE
	$(stamp)

$(call stage_odb,cts): $(FLOW_DIR)/cts/inputs.sha
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,cts_shift,$(OPENROAD) flow/cts_shift.tcl)

route: $(call stage_odb,postroute)
global-route: $(call stage_odb,global_route)

# Global routing, antennas and fill
$(FLOW_DIR)/global_route/inputs.sha: $(call stage_odb,cts) flow/global_route.tcl flow/settings/route.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,global_route): $(FLOW_DIR)/global_route/inputs.sha
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl)

# Detailed routing
$(FLOW_DIR)/route/inputs.sha: $(call stage_odb,global_route) flow/route.tcl flow/settings/route.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

# Detailed routing starts only with no overflow and timing near met on the
# global routes
$(call stage_odb,route): $(FLOW_DIR)/route/inputs.sha
	python3 scripts/route_gate.py $(FLOW_DIR)/global_route/global_route.log
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# Repair on the extracted routes
$(FLOW_DIR)/postroute/inputs.sha: $(call stage_odb,route) flow/extract.tcl flow/scale_spef.py flow/postroute.tcl flow/settings/postroute.tcl flow/settings/route.tcl flow/settings/finish.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,postroute): $(FLOW_DIR)/postroute/inputs.sha
	$(call run_stage,extract,EXTRACT_ODB=$(call stage_odb,route) EXTRACT_SPEF=$(@D)/route.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,postroute,$(OPENROAD) flow/postroute.tcl)

FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN).gds

finish: $(FINAL_GDS)

# Final database, DEF, netlist, parasitics and GDS
# Buffers at the SRAM inputs that the routes leave over the slew bound
$(FLOW_DIR)/pin_repair/inputs.sha: $(call stage_odb,postroute) flow/extract.tcl flow/scale_spef.py flow/pin_repair.tcl flow/sram_antenna.py flow/antenna_lef.py flow/settings/pin_repair.tcl flow/settings/postroute.tcl flow/settings/route.tcl flow/settings/finish.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,pin_repair): $(FLOW_DIR)/pin_repair/inputs.sha
	$(call run_stage,extract,EXTRACT_ODB=$(call stage_odb,postroute) EXTRACT_SPEF=$(@D)/postroute.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,pin_repair,$(OPENROAD) flow/pin_repair.tcl)

$(FLOW_DIR)/final/inputs.sha: $(call stage_odb,pin_repair) flow/finish.tcl flow/stream.py flow/settings/finish.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FINAL_GDS): $(FLOW_DIR)/final/inputs.sha
	$(call run_stage,finish,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)

VIEWS_DIR := build/views/$(DESIGN)

views: $(VIEWS_DIR)/views.done

# Hand-off views, one session for each corner and mode
$(VIEWS_DIR)/inputs.sha: $(FINAL_GDS) flow/views.tcl flow/derate_model.py flow/scale_spef.py flow/rename_view.py flow/settings/finish.tcl flow/settings/postroute.tcl $(FLOW_COMMON) constraints/shift.sdc FORCE
	$(stamp)

# The views name the macro after the configuration
$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/inputs.sha
	$(call run_stage,views_slow,VIEW=slow VIEW_NAME=$(FLOW_CONFIG) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_typ,VIEW=typ VIEW_NAME=$(FLOW_CONFIG) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,VIEW=fast VIEW_NAME=$(FLOW_CONFIG) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_func,VIEW=func VIEW_NAME=$(FLOW_CONFIG) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_shift,VIEW=shift VIEW_NAME=$(FLOW_CONFIG) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)
	python3 flow/rename_view.py gds $(FINAL_GDS) $(VIEWS_DIR)/$(FLOW_CONFIG).gds $(DESIGN) $(FLOW_CONFIG)
	@touch $@

# The project's own sign-off checks, as make targets that fail on a miss
SIGNOFF_CHECKS := checks strict-antenna test-checks test-clock-tree-bound test-check-views reset-tests test-reset-tests

# Sign-off of the release: the released chain (the base and both ECO
# revisions) and the derivative, built side by side from the checkout, each
# on its own pinned threads, then the views check of the derivative against
# the base. A failure of either fails the target.
signoff:
	@mkdir -p build
	@status=0; \
	( $(MAKE) --no-print-directory released-signoff 2>&1 | sed -u 's/^/[released] /' ) & released=$$!; \
	( $(MAKE) --no-print-directory b6-signoff 2>&1 | sed -u 's/^/[b6] /' ) & derivative=$$!; \
	wait $$released || { echo "signoff: the released chain failed"; status=1; }; \
	wait $$derivative || { echo "signoff: the derivative failed"; status=1; }; \
	echo "signoff: running make check-views on the derivative against the base"; \
	$(MAKE) --no-print-directory check-views FLOW_CONFIG=elblag_trig_b6 VIEWS=$(B6_VIEWS_DIR) VIEWS_BASE=$(VIEWS_DIR) \
	  VIEWS_ODB=$(B6_FLOW_DIR)/final/$(DESIGN).odb VIEWS_GDS=$(B6_FLOW_DIR)/final/$(DESIGN).gds || status=1; \
	exit $$status

# Sign-off of the base and both ECO revisions: the command's verdict on
# each, with its figures recorded, then the project's checks of each revision
# and of the hand-off views of both
released-signoff: $(FINAL_GDS) views
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: running make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for revision in eco1 eco2; do \
	  echo "signoff: running make $$revision-signoff"; \
	  $(MAKE) --no-print-directory $$revision-signoff || { echo "signoff: $$revision-signoff failed"; status=1; }; \
	done; \
	echo "signoff: running make check-views on both revisions"; \
	$(MAKE) --no-print-directory check-views VIEWS=$(VIEWS_DIR) VIEWS_OTHER=build/views/$(DESIGN)_eco2 \
	  VIEWS_BASE=build/views/$(DESIGN)_eco2 VIEWS_ODB=$(FLOW_DIR)/final/$(DESIGN).odb VIEWS_GDS=$(FINAL_GDS) || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS=build/views/$(DESIGN)_eco2 VIEWS_OTHER=$(VIEWS_DIR) \
	  VIEWS_BASE=$(VIEWS_DIR) VIEWS_ODB=build/eco2/flow/final/$(DESIGN).odb VIEWS_GDS=build/eco2/flow/final/$(DESIGN).gds || status=1; \
	exit $$status

# The kit's DRC deck with its extra rules, on the routed GDS. They take about
# an hour, so the sign-off configuration leaves them out and this target runs
# them from a copy of it with the rules on.
EXTRA_DRC_DIR := build/extra_rules

extra-drc: $(FINAL_GDS)
	@mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN).toml > $(EXTRA_DRC_DIR)/$(DESIGN).toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_DIR)/$(DESIGN).toml
	$(SIGNOFF) run $(EXTRA_DRC_DIR)/$(DESIGN).toml --only drc --out build/signoff/extra_drc

# The kit's density rules, after the filler cells, on the routed GDS. The
# block's GDS holds no metal or active fill, so the sign-off configuration
# leaves them out and this target runs them from a copy of it with them on.
DENSITY_DRC_DIR := build/density_rules

density-drc: $(FINAL_GDS)
	@mkdir -p $(DENSITY_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/$(DESIGN).toml > $(DENSITY_DRC_DIR)/$(DESIGN).toml
	grep -q '^density = true$$' $(DENSITY_DRC_DIR)/$(DESIGN).toml
	$(SIGNOFF) run $(DENSITY_DRC_DIR)/$(DESIGN).toml --only drc --out build/signoff/density_drc

# Picture of the placed design
image: $(call stage_odb,detail)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | grep "^image"

# Map of the cells coloured by unit, of the detail stage or of UNIT_MAP_STAGE
UNIT_MAP_STAGE ?= detail

unit-map: $(call stage_odb,$(UNIT_MAP_STAGE))
	UNIT_MAP_STAGE=$(UNIT_MAP_STAGE) $(OPENROAD) flow/unit_map.tcl 2>&1 | grep "^unit_map"
	python3 flow/unit_map.py $(FLOW_DIR)/$(UNIT_MAP_STAGE)/instances.txt $(FLOW_DIR)/$(UNIT_MAP_STAGE)/units.png

# Buffers and ties by cause, in the database of CAUSES_STAGE
CAUSES_STAGE ?= final

buffer-causes:
	CAUSES_ODB=$(FLOW_DIR)/$(CAUSES_STAGE)/$(DESIGN).odb $(OPENROAD) scripts/buffer_causes.tcl 2>&1 | grep "^causes"

# Checks of the placed design for CI
CHECKS := $(FLOW_DIR)/checks
BAD_FLOORPLAN := $(CHECKS)/floorplan_bad.odb

check-flow: $(call stage_odb,place)
	@mkdir -p $(CHECKS)
	CHECK_STAGE=place CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/flow_func.log | grep -E "^(check|FAIL|Error)"
	CHECK_STAGE=place CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/flow_shift.log | grep -E "^(check|FAIL|Error)"

# The derivative is checked after the repair of the detail stage: its core
# is sized by the plan's formula to 44.9%, and its cells as placed, before
# any repair, fill 41.5% of it
CHECK_FLOORPLAN_STAGE ?= place

check-floorplan: $(call stage_odb,$(CHECK_FLOORPLAN_STAGE))
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(call stage_odb,$(CHECK_FLOORPLAN_STAGE)) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log | grep -E "^(check_floorplan|FAIL|Error)"

# The check must fail on the bad floorplan that tests/cases/floorplan_bad.tcl writes
test-check-floorplan: $(call stage_odb,place)
	@mkdir -p $(CHECKS)
	SOURCE_ODB=$(call stage_odb,place) BAD_ODB=$(BAD_FLOORPLAN) $(OPENROAD) tests/cases/floorplan_bad.tcl > $(CHECKS)/floorplan_bad.log 2>&1
	@if CHECK_ODB=$(BAD_FLOORPLAN) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad_check.log 2>&1; then \
	  echo "check_floorplan: passed the bad floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(CHECKS)/floorplan_bad_check.log
	@for target in "faces its pins to the core edge" "pt_in_valid is on the east edge" "scan chain 0 reaches 0 elements"; do \
	  grep -q "$$target" $(CHECKS)/floorplan_bad_check.log || { echo "check_floorplan: missed '$$target'"; exit 1; }; \
	done
	@echo "check_floorplan: failed on the bad floorplan, as it must"

ci-flow: check-flow check-floorplan test-check-floorplan early

early: $(call stage_odb,place)
	$(SIGNOFF) run signoff/$(FLOW_CONFIG).toml --early $(call stage_odb,place) --out build/signoff/$(FLOW_CONFIG)_early

clean:
	rm -rf $(FLOW_DIR)

# Project checks, late changes and the trigger path unit test
include scripts/checks.mk
include eco/eco.mk
include tests/trigger_path/Makefile
include b6/b6.mk
include b6/flow.mk
include tests/b6/b6_tests.mk
include tests/reset/reset_tests.mk

# Continuous integration, the README's test command
CI_CHECKS_ODB := $(call stage_odb,detail)

.PHONY: ci ci-released ci-signoff ci-checks formal

# The released chain and the derivative run side by side, each in its own
# build folders
ci:
	@status=0; \
	( $(MAKE) --no-print-directory ci-b6 2>&1 | sed -u 's/^/[b6] /' ) & derivative=$$!; \
	$(MAKE) --no-print-directory ci-released || status=1; \
	wait $$derivative || { echo "ci: the derivative failed"; status=1; }; \
	[ $$status -eq 0 ] && echo "ci: 7 passed, 0 failed"; \
	exit $$status

ci-released: ci-signoff trigger-path-test formal ci-flow ci-checks ci-eco reset-tests test-reset-tests

ci-signoff:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

formal: eco2-src
	$(MAKE) -C formal all eco2-overrun

ci-checks: $(CI_CHECKS_ODB)
	$(MAKE) --no-print-directory check-scan-shift check-targets check-four-state CHECK_ODB=$(CI_CHECKS_ODB)
	$(MAKE) --no-print-directory test-checks CHECK_ODB=$(CI_CHECKS_ODB)
