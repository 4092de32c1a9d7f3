# Derivative flow: the base's stages with the derivative's settings

B6_FLOW_DIR := build/b6/flow
B6_VIEWS_DIR := build/views/elblag_trig_b6
B6_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/b6/design.json)
B6_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=elblag_trig_b6 FLOW_DIR=$(B6_FLOW_DIR) \
  VIEWS_DIR=$(B6_VIEWS_DIR) RTL_FILES="$(B6_RTL)"
B6_STAGES := synth floorplan scan grid place detail cts global-route route finish views image unit-map buffer-causes \
  check-flow check-floorplan early

.PHONY: $(addprefix b6-,$(B6_STAGES)) b6-ci-flow

$(addprefix b6-,$(B6_STAGES)): b6-%: build/b6/design.json
	$(B6_MAKE) $*

b6-ci-flow: build/b6/design.json
	$(B6_MAKE) CHECK_FLOORPLAN_STAGE=detail detail check-flow check-floorplan early

# The derivative in CI: sign-off's lock, design and bench checks, the bench
# checks of six banks with their mutants, the bank proofs, the unit tests,
# and the flow through detailed placement with its checks
.PHONY: ci-b6

ci-b6: build/b6/design.json
	$(SIGNOFF) run signoff/elblag_trig_b6.toml --only lock,design,bench --out build/signoff/ci_b6
	$(MAKE) --no-print-directory b6-tests test-b6-tests b6-formal b6-rounding-test b6-trigger-path-test
	$(MAKE) --no-print-directory b6-ci-flow

# Sign-off of the derivative: the command's verdict with its figures
# recorded, the project's checks on its database, the strict antenna deck on
# its GDS, its unit tests, bench checks and proofs
B6_CHECK_VARS := CHECK_ODB=$(B6_FLOW_DIR)/final/elblag_trig.odb CHECK_CHAINS=$(B6_FLOW_DIR)/place/scan_chains.rpt \
  CHECK_SPEF_SLOW=$(B6_VIEWS_DIR)/elblag_trig_b6_slow.spef CHECK_SPEF_TYP=$(B6_VIEWS_DIR)/elblag_trig_b6_typ.spef \
  CHECK_SPEF_FAST=$(B6_VIEWS_DIR)/elblag_trig_b6_fast.spef FOUR_STATE_DESIGN=build/b6/design.json \
  FOUR_STATE_OUT=build/checks/four_state_b6 CHECK_SRAM_MASTER=RM_IHPSG13_2P_512x32_c2_bm_bist \
  CHECK_SRAM_CLOCK_PINS=12 CHECK_CLOCK_OPEN_KEY= CHECK_LIMITS=signoff/elblag_trig_b6.limits.toml FLOW_CONFIG=elblag_trig_b6 \
  CHECK_RUN=build/checks_b6

.PHONY: b6-signoff b6-checks b6-strict-antenna

b6-checks:
	@status=0; \
	for check in check-scan-shift check-four-state check-clock-tree check-targets; do \
	  echo "b6-checks: running make $$check"; \
	  $(MAKE) --no-print-directory $$check $(B6_CHECK_VARS) || { echo "b6-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

b6-strict-antenna:
	$(MAKE) --no-print-directory strict-antenna CHECK_GDS=$(B6_FLOW_DIR)/final/elblag_trig.gds STRICT_ANTENNA_DIR=build/strict_antenna_b6

b6-signoff: b6-finish b6-views
	@status=0; \
	$(SIGNOFF) run signoff/elblag_trig_b6.toml --record --out build/signoff/elblag_trig_b6 || status=1; \
	for target in b6-checks b6-strict-antenna b6-rounding-test b6-trigger-path-test b6-formal b6-tests test-b6-tests; do \
	  echo "b6-signoff: running make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "b6-signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status
