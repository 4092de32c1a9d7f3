# Checks beside sign-off

CHECK_ODB ?= build/flow/final/elblag_trig.odb
CHECK_PLACED_ODB ?= build/flow/detail/elblag_trig.odb
CHECK_CHAINS ?= build/flow/place/scan_chains.rpt
# The clock tree check times the routed trees on these parasitics, and fails
# when one is missing rather than timing without it
CHECK_SPEF_SLOW ?= build/views/elblag_trig/elblag_trig_slow.spef
CHECK_SPEF_FAST ?= build/views/elblag_trig/elblag_trig_fast.spef
CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-scan-shift check-four-state check-clock-tree check-targets checks test-checks

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECK_ODB) --chains $(CHECK_CHAINS)

check-four-state:
	python3 scripts/four_state.py

check-clock-tree:
	python3 scripts/clock_tree.py $(CHECK_ODB) --spef-slow $(CHECK_SPEF_SLOW) --spef-fast $(CHECK_SPEF_FAST)

check-targets:
	python3 scripts/targets.py $(CHECK_ODB)

checks: check-scan-shift check-four-state check-clock-tree check-targets

# Run a check on a bad input, which must fail with the expected message
# (1: check, 2: bad input, 3: command, 4: message)
define expect_failure
@echo "test-checks: $(1) on $(2)"
@if $(3) > $(CHECK_DIR)/$(2).log 2>&1; then \
  echo "test-checks: $(1) passed $(2)"; exit 1; \
fi
@grep -q "^FAIL $(1)" $(CHECK_DIR)/$(2).log || { echo "test-checks: $(1) ended without its FAIL line"; exit 1; }
@grep -q "$(4)" $(CHECK_DIR)/$(2).log || { echo "test-checks: $(1) missed '$(4)' on $(2)"; exit 1; }
@echo "test-checks: $(1) failed on $(2) as it must: $(4)"
endef

# Write each bad input from the given database, then run its check on it
test-checks:
	@mkdir -p $(CHECK_DIR)
	SOURCE_ODB=$(CHECK_ODB) CHAIN_REPORT=$(CHECK_CHAINS) BAD_ODB=$(CHECK_DIR)/scan_shift_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl > $(CHECK_DIR)/scan_shift_bad_write.log 2>&1
	$(call expect_failure,scan_shift,scan_shift_bad,python3 scripts/scan_shift.py $(CHECK_DIR)/scan_shift_bad.odb \
	  --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/scan_shift_bad_run,chain 3 does not pass the pattern)
	$(call expect_failure,four_state,four_state_bad,python3 scripts/four_state.py --patch tests/cases/four_state_bad.patch \
	  --out $(CHECK_DIR)/four_state_bad_run,trig_index is 32'bx)
	$(call expect_failure,clock_tree,clock_tree_placed,python3 scripts/clock_tree.py $(CHECK_PLACED_ODB) \
	  --out $(CHECK_DIR)/clock_tree_placed_run,the clk tree is missing)
	$(call expect_failure,clock_tree,clock_tree_no_spef,python3 scripts/clock_tree.py $(CHECK_ODB) \
	  --spef-slow $(CHECK_DIR)/missing_slow.spef --spef-fast $(CHECK_DIR)/missing_fast.spef \
	  --out $(CHECK_DIR)/clock_tree_no_spef_run,no file $(CHECK_DIR)/missing_slow.spef)
	SOURCE_ODB=$(CHECK_ODB) CHAIN_REPORT=$(CHECK_CHAINS) BAD_ODB=$(CHECK_DIR)/clock_tree_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_tree_bad.tcl > $(CHECK_DIR)/clock_tree_bad_write.log 2>&1
	$(call expect_failure,clock_tree,clock_tree_bad,python3 scripts/clock_tree.py $(CHECK_DIR)/clock_tree_bad.odb \
	  --out $(CHECK_DIR)/clock_tree_bad_run,1 register or SRAM clock pin receives no clock)
	SOURCE_ODB=$(CHECK_ODB) BAD_ODB=$(CHECK_DIR)/targets_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/targets_bad.tcl > $(CHECK_DIR)/targets_bad_write.log 2>&1
	$(call expect_failure,targets,targets_bad,python3 scripts/targets.py $(CHECK_DIR)/targets_bad.odb \
	  --out $(CHECK_DIR)/targets_bad_run,scan chains differ by more than one flip-flop)
	@grep -q "outline aspect 0.500 in the database" $(CHECK_DIR)/targets_bad.log || { echo "test-checks: targets missed the outline"; exit 1; }
	@echo "test-checks: every check failed on its bad input"
