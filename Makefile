# Elblag-TRIG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := elblag_trig
FLOW_DIR := build/flow
export FLOW_DIR

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
SIGNOFF := signoff

# RTL in the order that design.json gives, else every file in rtl/
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

FLOW_COMMON := flow/settings.tcl flow/load.tcl constraints/func.sdc
SYNTH_V := $(FLOW_DIR)/synth/$(DESIGN).synth.v
stage_odb = $(FLOW_DIR)/$(1)/$(DESIGN).odb

.PHONY: synth floorplan scan grid place detail image ci-flow early check-flow check-floorplan test-check-floorplan clean FORCE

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
$(FLOW_DIR)/synth/inputs.sha: $(FLOW_DIR)/rtl_files.txt $(RTL_FILES) flow/synth.tcl flow/synth.abc flow/settings.tcl flow/settings/synth.tcl FORCE
	$(stamp)

$(SYNTH_V): $(FLOW_DIR)/synth/inputs.sha
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan, SRAMs and pins
$(FLOW_DIR)/floorplan/inputs.sha: $(SYNTH_V) flow/floorplan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON) FORCE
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
$(FLOW_DIR)/place/inputs.sha: $(call stage_odb,grid) flow/place.tcl flow/stitch.tcl flow/settings/place.tcl flow/settings/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,place): $(FLOW_DIR)/place/inputs.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Repair and detailed placement
$(FLOW_DIR)/detail/inputs.sha: $(call stage_odb,place) flow/detail.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(call stage_odb,detail): $(FLOW_DIR)/detail/inputs.sha
	$(call run_stage,detail,$(OPENROAD) flow/detail.tcl)

# Picture of the placed design
image: $(call stage_odb,detail)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | grep "^image"

# Checks of the placed design for CI
CHECKS := $(FLOW_DIR)/checks
BAD_FLOORPLAN := $(CHECKS)/floorplan_bad.odb

check-flow: $(call stage_odb,place)
	@mkdir -p $(CHECKS)
	CHECK_STAGE=place CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/flow_func.log | grep -E "^(check|FAIL|Error)"
	CHECK_STAGE=place CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/flow_shift.log | grep -E "^(check|FAIL|Error)"

check-floorplan: $(call stage_odb,place)
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(call stage_odb,place) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log | grep -E "^(check_floorplan|FAIL|Error)"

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
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(call stage_odb,place)

clean:
	rm -rf $(FLOW_DIR)
