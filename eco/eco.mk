# ECO revisions

# The frozen base stays in rtl/, model/, doc/, tests/ and tb/. Each revision
# is a copy of those folders with its patches applied in order.
ECO_SOURCES := rtl model doc tests tb
ECO_BASE_FILES := $(shell find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)
ECO1_PATCHES := eco/eco1.patch
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch

.PHONY: eco1-src eco2-src eco1-trigger-path-test eco2-trigger-path-test eco1-rounding-test eco2-rounding-test eco-sizing eco-force

eco1-src: build/eco1/src/.applied
eco2-src: build/eco2/src/.applied

# Hash the base files and the patches, and rewrite the hash only when it
# changes, so that a copy is made again for a change of content alone
define eco_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out eco-force,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Copy the base and apply the patches, failing on any hunk that does not
# apply exactly. A failed copy is removed, so no stale source survives.
define eco_apply
@echo "$(1): copying $(ECO_SOURCES)"
@rm -rf $(1)/src $(1)/src.new
@mkdir -p $(1)/src.new
@cp -R $(ECO_SOURCES) $(1)/src.new/
@find $(1)/src.new -name __pycache__ -prune -exec rm -rf {} +
@for patch_file in $(2); do \
  echo "$(1): applying $$patch_file"; \
  patch -p1 -t -N --fuzz=0 --no-backup-if-mismatch -r - -d $(1)/src.new -i $(CURDIR)/$$patch_file \
    || { echo "$(1): $$patch_file does not apply cleanly to the base"; rm -rf $(1)/src.new; exit 1; }; \
done
@mv $(1)/src.new $(1)/src
@cp $(1)/inputs.sha $(1)/src/.applied
@echo "$(1): src written"
endef

build/eco1/inputs.sha: $(ECO1_PATCHES) $(ECO_BASE_FILES) eco-force
	$(eco_stamp)

build/eco1/src/.applied: build/eco1/inputs.sha
	$(call eco_apply,build/eco1,$(ECO1_PATCHES))

build/eco2/inputs.sha: $(ECO2_PATCHES) $(ECO_BASE_FILES) eco-force
	$(eco_stamp)

build/eco2/src/.applied: build/eco2/inputs.sha
	$(call eco_apply,build/eco2,$(ECO2_PATCHES))

# Run the trigger path unit test on a revision's own RTL and model
eco1-trigger-path-test: eco1-src
	$(MAKE) -C build/eco1/src -f tests/trigger_path/Makefile trigger-path-test

eco2-trigger-path-test: eco2-src
	$(MAKE) -C build/eco2/src -f tests/trigger_path/Makefile trigger-path-test

# Check the term rounding for every product and shift
eco1-rounding-test: eco1-src
	python3 eco/rounding_check.py --src build/eco1/src --out build/eco1/rounding_check

eco2-rounding-test: eco2-src
	python3 eco/rounding_check.py --src build/eco2/src --out build/eco2/rounding_check

# Synthesize the base and both revisions and time the loop filter stage
eco-sizing: eco1-src eco2-src
	bash eco/sizing.sh

# ECO stages on the routed databases
#
# ECO 1 starts from the base's final database and parasitics, and ECO 2 from
# those of ECO 1. Each revision has the stages of the base under
# build/ecoN/flow, each content-stamped with its log and run time: synth
# (flow/synth.tcl on the patched RTL), stage_before (the loop filter stage
# on the start database), eco (patch, placement and routing), final
# (flow/finish.tcl), stage_after, and the views in build/views/.
ECO_BASE_FLOW ?= build/flow
ECO_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
ECO_SIGNOFF_FLAGS ?= --record
ECO_ODB = build/$(1)/flow/$(2)/$(DESIGN).odb

.PHONY: eco1 eco2 eco1-views eco2-views eco1-signoff eco2-signoff ci-eco eco1-extra-drc eco2-extra-drc eco1-density-drc eco2-density-drc eco1-strict-antenna eco2-strict-antenna

eco1: build/eco1/flow/stage_before/stage.rpt build/eco1/flow/final/$(DESIGN).gds build/eco1/flow/stage_after/stage.rpt
eco2: build/eco2/flow/stage_before/stage.rpt build/eco2/flow/final/$(DESIGN).gds build/eco2/flow/stage_after/stage.rpt
eco1-views: build/views/$(DESIGN)_eco1/views.done
eco2-views: build/views/$(DESIGN)_eco2/views.done

eco1_start_odb := $(ECO_BASE_FLOW)/final/$(DESIGN).odb
eco1_start_spef := $(ECO_BASE_FLOW)/final/$(DESIGN).spef
eco2_start_odb := build/eco1/flow/final/$(DESIGN).odb
eco2_start_spef := build/eco1/flow/final/$(DESIGN).spef

# The start databases come with the GDS of the revision before. The base is
# built by the flow only where ECO 1 starts from this checkout's own build.
ifeq ($(ECO_BASE_FLOW),$(FLOW_DIR))
$(eco1_start_odb) $(eco1_start_spef): $(FINAL_GDS) ;
endif
$(eco2_start_odb) $(eco2_start_spef): build/eco1/flow/final/$(DESIGN).gds ;

# Stages of one revision: $(1) is eco1 or eco2
define eco_stages

# RTL list of the patched copy, in the order that design.json gives
build/$(1)/flow/rtl_files.txt: build/$(1)/src/.applied design.json
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' build/$(1)/src/rtl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Design description of the revision for its sign-off configuration
build/$(1)/design.json: build/$(1)/src/.applied design.json eco/design_json.py
	python3 eco/design_json.py design.json build/$(1)/src > $$@

# Synthesis of the patched RTL with the flow's own script. It follows the
# content of the copy's RTL alone, so that an edit of a document or a test
# does not synthesize and route the revision again.
$(1)_rtl := $$(patsubst rtl/%,build/$(1)/src/rtl/%,$$(BASE_RTL_FILES))
$$($(1)_rtl): build/$(1)/src/.applied ;

build/$(1)/flow/synth/inputs.sha: build/$(1)/flow/rtl_files.txt $$($(1)_rtl) flow/synth.tcl flow/synth.abc flow/settings.tcl $(DESIGN_SETTINGS) flow/settings/synth.tcl FORCE
	$$(stamp)

build/$(1)/flow/synth/$(DESIGN).synth.v: build/$(1)/flow/synth/inputs.sha
	$$(call run_stage,synth,FLOW_DIR=build/$(1)/flow $(YOSYS) -c flow/synth.tcl)

# Loop filter stage slack on the start database
build/$(1)/flow/stage_before/inputs.sha: $$($(1)_start_odb) $$($(1)_start_spef) eco/stage_slack.tcl eco/settings.tcl $(FLOW_COMMON) FORCE
	$$(stamp)

build/$(1)/flow/stage_before/stage.rpt: build/$(1)/flow/stage_before/inputs.sha
	$$(call run_stage,stage_before,STAGE_ODB=$$($(1)_start_odb) STAGE_SPEF=$$($(1)_start_spef) STAGE_REPORT=$$@.new $(ECO_OPENROAD) eco/stage_slack.tcl)
	@mv $$@.new $$@
	@grep "^FIGURE" $$(@D)/stage_before.log

# Patch, placement and routing of the changed nets
build/$(1)/flow/eco/inputs.sha: $$($(1)_start_odb) $$($(1)_start_spef) build/$(1)/flow/synth/$(DESIGN).synth.v eco/eco.tcl eco/patch.py eco/settings.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/finish.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$$(call ECO_ODB,$(1),eco): build/$(1)/flow/eco/inputs.sha
	$$(call run_stage,eco,FLOW_DIR=build/$(1)/flow ECO_NAME=$(1) ECO_START_ODB=$$($(1)_start_odb) ECO_START_SPEF=$$($(1)_start_spef) ECO_SYNTH=build/$(1)/flow/synth/$(DESIGN).synth.v $(ECO_OPENROAD) eco/eco.tcl)

# Final database, DEF, netlist, parasitics and GDS by the base's finish
# script, which reads the pin_repair checkpoint: here the ECO's database
build/$(1)/flow/final/inputs.sha: $$(call ECO_ODB,$(1),eco) flow/finish.tcl flow/stream.py flow/settings/finish.tcl $(FLOW_COMMON) FORCE
	$$(stamp)

build/$(1)/flow/final/$(DESIGN).gds: build/$(1)/flow/final/inputs.sha
	@mkdir -p build/$(1)/flow/pin_repair
	@ln -sfn ../eco/$(DESIGN).odb build/$(1)/flow/pin_repair/$(DESIGN).odb
	$$(call run_stage,finish,FLOW_DIR=build/$(1)/flow QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) flow/finish.tcl)

# Loop filter stage slack on the ECO's own database
build/$(1)/flow/stage_after/inputs.sha: build/$(1)/flow/final/$(DESIGN).gds eco/stage_slack.tcl eco/settings.tcl $(FLOW_COMMON) FORCE
	$$(stamp)

build/$(1)/flow/stage_after/stage.rpt: build/$(1)/flow/stage_after/inputs.sha
	$$(call run_stage,stage_after,STAGE_ODB=$$(call ECO_ODB,$(1),final) STAGE_SPEF=build/$(1)/flow/final/$(DESIGN).spef STAGE_REPORT=$$@.new $(ECO_OPENROAD) eco/stage_slack.tcl)
	@mv $$@.new $$@
	@grep "^FIGURE" $$(@D)/stage_after.log

# Hand-off views by the base's views script, one session for each corner and mode
build/views/$(DESIGN)_$(1)/inputs.sha: build/$(1)/flow/final/$(DESIGN).gds flow/views.tcl flow/derate_model.py flow/scale_spef.py flow/rename_view.py flow/settings/finish.tcl flow/settings/postroute.tcl $(FLOW_COMMON) constraints/shift.sdc FORCE
	$$(stamp)

build/views/$(DESIGN)_$(1)/views.done: build/views/$(DESIGN)_$(1)/inputs.sha
	$$(call run_stage,views_slow,FLOW_DIR=build/$(1)/flow VIEW=slow VIEW_NAME=$(DESIGN) VIEWS_DIR=$$(@D) $(ECO_OPENROAD) flow/views.tcl)
	$$(call run_stage,views_typ,FLOW_DIR=build/$(1)/flow VIEW=typ VIEW_NAME=$(DESIGN) VIEWS_DIR=$$(@D) $(ECO_OPENROAD) flow/views.tcl)
	$$(call run_stage,views_fast,FLOW_DIR=build/$(1)/flow VIEW=fast VIEW_NAME=$(DESIGN) VIEWS_DIR=$$(@D) $(ECO_OPENROAD) flow/views.tcl)
	$$(call run_stage,views_func,FLOW_DIR=build/$(1)/flow VIEW=func VIEW_NAME=$(DESIGN) VIEWS_DIR=$$(@D) $(ECO_OPENROAD) flow/views.tcl)
	$$(call run_stage,views_shift,FLOW_DIR=build/$(1)/flow VIEW=shift VIEW_NAME=$(DESIGN) VIEWS_DIR=$$(@D) $(ECO_OPENROAD) flow/views.tcl)
	cp build/$(1)/flow/final/$(DESIGN).gds $$(@D)/$(DESIGN).gds
	@touch $$@

# Sign-off of the revision, then the project's own checks on its database
# and its RTL, and the revision's unit tests of the trigger path
$(1)-signoff: $(1) $(1)-views build/$(1)/design.json
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(1).toml $(if $(filter eco1,$(1)),-D base=$(ECO_BASE_FLOW)) $(ECO_SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(1) || status=1; \
	for check in check-scan-shift check-four-state check-clock-tree check-targets; do \
	  echo "$(1)-signoff: running make $$$$check"; \
	  $(MAKE) --no-print-directory $$$$check CHECK_ODB=$$(call ECO_ODB,$(1),final) CHECK_CHAINS=build/$(1)/flow/eco/scan_chains.rpt \
	    CHECK_SPEF_SLOW=build/views/$(DESIGN)_$(1)/$(DESIGN)_slow.spef CHECK_SPEF_TYP=build/views/$(DESIGN)_$(1)/$(DESIGN)_typ.spef \
	    CHECK_SPEF_FAST=build/views/$(DESIGN)_$(1)/$(DESIGN)_fast.spef \
	    FOUR_STATE_DESIGN=build/$(1)/design.json FOUR_STATE_OUT=build/checks/four_state_$(1) \
	    || { echo "$(1)-signoff: $$$$check failed"; status=1; }; \
	done; \
	for test in $(1)-strict-antenna $(1)-rounding-test $(1)-trigger-path-test; do \
	  echo "$(1)-signoff: running make $$$$test"; \
	  $(MAKE) --no-print-directory $$$$test || { echo "$(1)-signoff: $$$$test failed"; status=1; }; \
	done; \
	exit $$$$status

# The kit's DRC deck with its extra rules on the revision's GDS, from a copy
# of its configuration with the rules on, as extra-drc does for the base
$(1)-extra-drc: $(1) build/$(1)/design.json
	@mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$$$/extra_rules = true/' signoff/$(DESIGN)_$(1).toml > $(EXTRA_DRC_DIR)/$(DESIGN)_$(1).toml
	grep -q '^extra_rules = true$$$$' $(EXTRA_DRC_DIR)/$(DESIGN)_$(1).toml
	$(SIGNOFF) run $(EXTRA_DRC_DIR)/$(DESIGN)_$(1).toml $(if $(filter eco1,$(1)),-D base=$(ECO_BASE_FLOW)) --only drc --out build/signoff/extra_drc_$(1)

# The kit's density rules on the revision's GDS, as density-drc does for the
# base
$(1)-density-drc: $(1) build/$(1)/design.json
	@mkdir -p $(DENSITY_DRC_DIR)
	sed 's/^extra_rules = false$$$$/extra_rules = false\ndensity = true/' signoff/$(DESIGN)_$(1).toml > $(DENSITY_DRC_DIR)/$(DESIGN)_$(1).toml
	grep -q '^density = true$$$$' $(DENSITY_DRC_DIR)/$(DESIGN)_$(1).toml
	$(SIGNOFF) run $(DENSITY_DRC_DIR)/$(DESIGN)_$(1).toml $(if $(filter eco1,$(1)),-D base=$(ECO_BASE_FLOW)) --only drc --out build/signoff/density_drc_$(1)

# The strict antenna deck on the revision's GDS, which the revision's own
# stage builds first
$(1)-strict-antenna:
	$(MAKE) --no-print-directory strict-antenna CHECK_GDS=build/$(1)/flow/final/$(DESIGN).gds STRICT_ANTENNA_DIR=build/strict_antenna_$(1)
endef

$(eval $(call eco_stages,eco1))
$(eval $(call eco_stages,eco2))

# Sign-off checks and unit tests of both revisions that need only the sources, for CI
ci-eco: build/eco1/design.json build/eco2/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2
	$(MAKE) --no-print-directory eco1-rounding-test eco1-trigger-path-test eco2-rounding-test eco2-trigger-path-test
