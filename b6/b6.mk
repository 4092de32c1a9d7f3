# Derivative with six 512x32 SRAMs

# The derivative's sources are the ECO revision's with its own patch on top,
# copied and stamped by the ECO rules
B6_PATCHES := eco/eco1.patch eco/eco2.patch b6/b6.patch
B6_FORMAL := build/b6/formal

.PHONY: b6-src b6-formal b6-formal-proof b6-formal-cover b6-formal-broken b6-formal-range b6-formal-range-broken b6-trigger-path-test b6-rounding-test

b6-src: build/b6/src/.applied

build/b6/inputs.sha: $(B6_PATCHES) $(ECO_BASE_FILES) eco-force
	$(eco_stamp)

build/b6/src/.applied: build/b6/inputs.sha
	$(call eco_apply,build/b6,$(B6_PATCHES))

# Design description of the derivative for its sign-off configuration
build/b6/design.json: build/b6/src/.applied design.json b6/design_json.py eco/design_json.py
	python3 b6/design_json.py design.json | python3 eco/design_json.py /dev/stdin build/b6/src > $@.new
	@mv $@.new $@

# Bank read proofs on the derivative's copy, run from formal/
b6-formal: b6-formal-proof b6-formal-cover b6-formal-broken b6-formal-range b6-formal-range-broken
	@echo "b6-formal: 5 passed"

b6-formal-proof: b6-src
	@echo "b6-formal: proving that no bank of six is read in two consecutive cycles"
	@mkdir -p $(B6_FORMAL)
	cd formal && sby -f -d ../$(B6_FORMAL)/bank_read_proof b6_bank_read.sby proof
	@grep -q "^PASS" $(B6_FORMAL)/bank_read_proof/status || { echo "b6-formal: proof did not pass"; exit 1; }

b6-formal-cover: b6-src
	@echo "b6-formal: covering back-to-back reads, a stall, the bank wrap and a second record"
	@mkdir -p $(B6_FORMAL)
	cd formal && sby -f -d ../$(B6_FORMAL)/bank_read_cover b6_bank_read.sby cover
	@grep -q "^PASS" $(B6_FORMAL)/bank_read_cover/status || { echo "b6-formal: a cover point was not reached"; exit 1; }

b6-formal-broken: $(B6_FORMAL)/read_twice/capture_ctrl.sv
	@echo "b6-formal: checking that the copy that reads one bank twice fails"
	cd formal && sby -f -d ../$(B6_FORMAL)/bank_read_broken b6_bank_read.sby broken
	@grep -q "^FAIL" $(B6_FORMAL)/bank_read_broken/status || { echo "b6-formal: broken copy was not caught"; exit 1; }

b6-formal-range: b6-src
	@echo "b6-formal: proving that every bank number stays below 6 and the start position"
	@mkdir -p $(B6_FORMAL)
	cd formal && sby -f -d ../$(B6_FORMAL)/bank_range_proof b6_bank_range.sby proof
	@grep -q "^PASS" $(B6_FORMAL)/bank_range_proof/status || { echo "b6-formal: range proof did not pass"; exit 1; }

b6-formal-range-broken: $(B6_FORMAL)/bank_range/capture_ctrl.sv
	@echo "b6-formal: checking that the broken range copy fails"
	cd formal && sby -f -d ../$(B6_FORMAL)/bank_range_broken b6_bank_range.sby broken
	@grep -q "^FAIL" $(B6_FORMAL)/bank_range_broken/status || { echo "b6-formal: broken range copy was not caught"; exit 1; }

# Apply a deliberate fault to a copy of the derivative's capture controller
define b6_mutant
@mkdir -p $(@D)
cp build/b6/src/rtl/capture_ctrl.sv $@.new
patch --fuzz=0 --no-backup-if-mismatch -r - $@.new $(1) || { rm -f $@.new; exit 1; }
@mv $@.new $@
endef

$(B6_FORMAL)/read_twice/capture_ctrl.sv: build/b6/src/.applied tests/cases/b6_read_twice_bad.patch
	$(call b6_mutant,tests/cases/b6_read_twice_bad.patch)

$(B6_FORMAL)/bank_range/capture_ctrl.sv: build/b6/src/.applied tests/cases/b6_bank_range_bad.patch
	$(call b6_mutant,tests/cases/b6_bank_range_bad.patch)

# Unit tests of the trigger path and the term rounding on the derivative's copy
b6-trigger-path-test: b6-src
	$(MAKE) -C build/b6/src -f tests/trigger_path/Makefile trigger-path-test

b6-rounding-test: b6-src
	python3 eco/rounding_check.py --src build/b6/src --out build/b6/rounding_check
