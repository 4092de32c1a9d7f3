# ECO revisions

# The frozen base stays in rtl/, model/, doc/, tests/ and tb/. Each revision
# is a copy of those folders with its patches applied in order.
ECO_SOURCES := rtl model doc tests tb
ECO_BASE_FILES := $(shell find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)
ECO1_PATCHES := eco/eco1.patch
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch

.PHONY: eco1-src eco2-src eco1-trigger-path-test eco2-trigger-path-test eco1-rounding-test eco-sizing eco-force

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

# Synthesize the base and both revisions and time the loop filter stage
eco-sizing: eco1-src eco2-src
	bash eco/sizing.sh
