# Checks beside sign-off

CHECK_ODB ?= build/flow/final/elblag_trig.odb
CHECK_PLACED_ODB ?= build/flow/detail/elblag_trig.odb
CHECK_CHAINS ?= build/flow/place/scan_chains.rpt
# The clock tree check times the routed trees on these parasitics, and fails
# when one is missing rather than timing without it
CHECK_SPEF_SLOW ?= build/views/elblag_trig/elblag_trig_slow.spef
CHECK_SPEF_TYP ?= build/views/elblag_trig/elblag_trig_typ.spef
CHECK_SPEF_FAST ?= build/views/elblag_trig/elblag_trig_fast.spef
CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-scan-shift check-four-state check-clock-tree check-targets checks test-checks test-clock-tree-bound
.PHONY: strict-antenna test-strict-antenna test-scale-spef test-route-gate

CHECK_SRAM_MASTER ?= RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_RUN ?= build/checks
CHECK_LIMITS ?= signoff/elblag_trig.limits.toml

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECK_ODB) --chains $(CHECK_CHAINS) --sram-master $(CHECK_SRAM_MASTER) --out $(CHECK_RUN)/scan_shift

FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_OUT ?= build/checks/four_state

check-four-state:
	python3 scripts/four_state.py --design $(FOUR_STATE_DESIGN) --out $(FOUR_STATE_OUT) --sram-master $(CHECK_SRAM_MASTER)

# Every clock pin, SRAM pins included, must meet the clock pin bound. A row
# of tb/pending named by CHECK_CLOCK_OPEN_KEY could hold named pins open at
# their figures; no configuration has one.
CHECK_SRAM_CLOCK_PINS ?= 24
CHECK_CLOCK_OPEN_KEY ?=

check-clock-tree:
	python3 scripts/clock_tree.py $(CHECK_ODB) --spef-slow $(CHECK_SPEF_SLOW) --spef-typ $(CHECK_SPEF_TYP) --spef-fast $(CHECK_SPEF_FAST) \
	  --sram-clock-pins $(CHECK_SRAM_CLOCK_PINS) --out $(CHECK_RUN)/clock_tree $(if $(CHECK_CLOCK_OPEN_KEY),--pending tb/pending --open-key $(CHECK_CLOCK_OPEN_KEY))

# The typical parasitics with bank 6's SRAM clock nets at 100 times their
# capacitance and resistance give both of its clock pins a slow edge. On
# them the check must fail without an open row, with a row that leaves out
# bank 6's B_CLK, and with a row that holds bank 6's A_CLK open below its
# edge.
CLOCK_SLOW_SPEF := $(CHECK_DIR)/clock_tree_slow_typ.spef

test-clock-tree-bound:
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/clock_tree_slow_net.py $(CHECK_SPEF_TYP) $(CLOCK_SLOW_SPEF) \
	  --instance 'u_capture_buffer.g_bank[6].u_sram.u_macro' --factor 100
	$(call expect_failure,clock_tree,clock_tree_bound,python3 scripts/clock_tree.py $(CHECK_ODB) \
	  --spef-slow $(CHECK_SPEF_SLOW) --spef-typ $(CLOCK_SLOW_SPEF) --spef-fast $(CHECK_SPEF_FAST) \
	  --out $(CHECK_DIR)/clock_tree_bound_run,g_bank\[6\].u_sram.u_macro/B_CLK has a)
	$(call expect_failure,clock_tree,clock_tree_pending_short,python3 scripts/clock_tree.py $(CHECK_ODB) \
	  --spef-slow $(CHECK_SPEF_SLOW) --spef-typ $(CLOCK_SLOW_SPEF) --spef-fast $(CHECK_SPEF_FAST) \
	  --pending tests/cases/clock_tree_pending_short --open-key sram_clock_pin_edges \
	  --out $(CHECK_DIR)/clock_tree_pending_short_run,clock pin u_capture_buffer.g_bank\[6\].u_sram.u_macro/B_CLK has a)
	$(call expect_failure,clock_tree,clock_tree_pending_low,python3 scripts/clock_tree.py $(CHECK_ODB) \
	  --spef-slow $(CHECK_SPEF_SLOW) --spef-typ $(CLOCK_SLOW_SPEF) --spef-fast $(CHECK_SPEF_FAST) \
	  --pending tests/cases/clock_tree_pending_low --open-key sram_clock_pin_edges \
	  --out $(CHECK_DIR)/clock_tree_pending_low_run,above the 151 ps that sram_clock_pin_edges holds open)

check-targets:
	python3 scripts/targets.py $(CHECK_ODB) --limits $(CHECK_LIMITS) --out $(CHECK_RUN)/targets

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
test-checks: test-strict-antenna test-antenna-lef test-scale-spef test-route-gate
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

# The kit's antenna deck with a stricter diode rule, on the routed GDS. Each
# layer's ratio counts as unprotected until a diffusion joins the gate's net on
# that layer or below, so a gate whose driver is joined only on a higher metal
# is held to the limits without a diode. The deck is written from the kit's at
# run time and must show each change, or the kit's deck has moved.
CHECK_GDS ?= $(FINAL_GDS)
STRICT_ANTENNA_DIR ?= build/strict_antenna
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

strict-antenna:
	@mkdir -p $(STRICT_ANTENNA_DIR)
	@rm -f $(STRICT_ANTENNA_DIR)/antenna.lyrdb
	@test -f $(CHECK_GDS) || { echo "FAIL strict_antenna: no file $(CHECK_GDS)"; exit 1; }
	@test -f $(KIT_DRC_DECKS)/antenna.drc || { echo "FAIL strict_antenna: no file $(KIT_DRC_DECKS)/antenna.drc"; exit 1; }

# Write the strict deck and check each change
	@echo "strict_antenna: writing $(STRICT_ANTENNA_DIR)/strict.drc from $(KIT_DRC_DECKS)/antenna.drc"
	@D=$(KIT_DRC_DECKS); \
	  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$$D'|" $$D/antenna.drc > $(STRICT_ANTENNA_DIR)/strict.drc
	@deck=$(STRICT_ANTENNA_DIR)/strict.drc; \
	  grep -qF "put('has_diode', 0)" $$deck && ! grep -qF 'area(d) > 0.16 ? 1 : 0' $$deck \
	    || { echo "FAIL strict_antenna: the diode flag of the kit's deck was not cleared"; exit 1; }; \
	  grep -qF '{ "d" => diode, var =>' $$deck && ! grep -qF '{ var =>' $$deck \
	    || { echo "FAIL strict_antenna: the layer ratios of the kit's deck did not get the diode layer"; exit 1; }; \
	  grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" $$deck \
	    || { echo "FAIL strict_antenna: the layer ratios of the kit's deck do not test for a diode"; exit 1; }; \
	  grep -qxF "script_dir = '$(KIT_DRC_DECKS)'" $$deck \
	    || { echo "FAIL strict_antenna: the kit's deck does not set script_dir on a line of its own"; exit 1; }; \
	  changed=$$(diff $(KIT_DRC_DECKS)/antenna.drc $$deck | grep -c '^>'); \
	  [ "$$changed" -eq 4 ] || { echo "FAIL strict_antenna: $$changed lines of the kit's deck changed, not 4"; exit 1; }
	@echo "strict_antenna: the diode flag, the layer ratios and script_dir are changed"

# Run the deck on whole paths, because klayout takes a relative report path
# from the folder of the GDS
	@echo "strict_antenna: running the strict deck on $(CHECK_GDS)"
	@start=$$(date +%s); \
	  klayout -b -r $(STRICT_ANTENNA_DIR)/strict.drc -rd input=$(abspath $(CHECK_GDS)) -rd topcell=elblag_trig \
	    -rd report=$(abspath $(STRICT_ANTENNA_DIR))/antenna.lyrdb > $(STRICT_ANTENNA_DIR)/klayout.log 2>&1 \
	    || { tail -20 $(STRICT_ANTENNA_DIR)/klayout.log; echo "FAIL strict_antenna: klayout failed, see $(STRICT_ANTENNA_DIR)/klayout.log"; exit 1; }; \
	  echo "strict_antenna: deck done in $$(( $$(date +%s) - start )) s"

# Judge the report
	python3 scripts/strict_antenna.py $(STRICT_ANTENNA_DIR)/antenna.lyrdb

# The SRAM input list of the flow (flow/sram_antenna.py) on a report whose
# B_ADDR[0] reaches 160 on Metal3 before a diffusion joins, 204.56 with the
# pin's own 44.56, and whose B_BM[0] stays at 160 plus 4.39: it must list
# B_ADDR[0] alone, and fail on the report with a layer line cut.
# The antenna model copy of the flow (flow/antenna_lef.py) on the kit's SRAM
# LEF: B_ADDR[6] has a gate area of 0.20085 um2 and its own metal a ratio of
# 72.511327 (its ANTENNAMAXAREACAR), so its gate area becomes
# 0.20085 * (1 - 0.02 - 72.511327 / 200) = 0.124013. The script must fail on
# a technology LEF without the cumulative ratio limit, and on a margin of 50%.
ANTENNA_LEF_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ANTENNA_LEF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: test-antenna-lef
test-antenna-lef:
	@mkdir -p $(CHECK_DIR)
	python3 flow/antenna_lef.py $(ANTENNA_LEF_TECH) $(ANTENNA_LEF_SRAM) $(CHECK_DIR)/antenna_sram.lef 2
	@awk '/PIN B_ADDR\[6\]/,/END B_ADDR\[6\]/' $(CHECK_DIR)/antenna_sram.lef | grep -q 'ANTENNAGATEAREA 0.124013 LAYER Metal2 ;' \
	  || { echo "test-checks: antenna_lef did not write 0.124013 as the gate area of B_ADDR[6]"; exit 1; }
	@echo "test-checks: antenna_lef wrote 0.124013 as the gate area of B_ADDR[6]"
	grep -v ANTENNACUMAREARATIO $(ANTENNA_LEF_TECH) > $(CHECK_DIR)/antenna_no_limit.lef
	$(call expect_failure,antenna_lef,antenna_no_limit,python3 flow/antenna_lef.py $(CHECK_DIR)/antenna_no_limit.lef \
	  $(ANTENNA_LEF_SRAM) $(CHECK_DIR)/antenna_bad.lef 2,gives 0 cumulative ratio limits)
	$(call expect_failure,antenna_lef,antenna_margin_50,python3 flow/antenna_lef.py $(ANTENNA_LEF_TECH) \
	  $(ANTENNA_LEF_SRAM) $(CHECK_DIR)/antenna_bad.lef 50,the margin 50% is outside 0 to 50%)
	python3 flow/sram_antenna.py tests/cases/sram_antenna.rpt $(ANTENNA_LEF_SRAM) $(ANTENNA_LEF_TECH) 2 > $(CHECK_DIR)/sram_antenna.log
	@grep -qx 'PIN u_bank0.u_macro/B_ADDR\[0\] 204.56' $(CHECK_DIR)/sram_antenna.log && ! grep -q 'B_BM' $(CHECK_DIR)/sram_antenna.log \
	  || { echo "test-checks: sram_antenna did not list B_ADDR[0] alone at 204.56"; exit 1; }
	@echo "test-checks: sram_antenna listed B_ADDR[0] alone at 204.56"
	sed 's/Layer: Metal3/Layer Metal3/' tests/cases/sram_antenna.rpt > $(CHECK_DIR)/sram_antenna_bad.rpt
	$(call expect_failure,sram_antenna,sram_antenna_bad,python3 flow/sram_antenna.py $(CHECK_DIR)/sram_antenna_bad.rpt \
	  $(ANTENNA_LEF_SRAM) $(ANTENNA_LEF_TECH) 2,line 19 does not parse)

# Run the strict antenna check on a report with one marker, a cut report, a
# report without Ant.i and no report, which must fail, then on a clean report
# that must pass
test-strict-antenna:
	@mkdir -p $(CHECK_DIR)
	$(call expect_failure,strict_antenna,strict_antenna_marker,python3 scripts/strict_antenna.py \
	  tests/cases/strict_antenna_marker.lyrdb,1 marker in tests/cases/strict_antenna_marker.lyrdb (Ant.b_Metal2 1))
	$(call expect_failure,strict_antenna,strict_antenna_release_1_3,python3 scripts/strict_antenna.py \
	  tests/cases/strict_antenna_release_1_3.lyrdb,22 markers in tests/cases/strict_antenna_release_1_3.lyrdb)
	head -c 1500 tests/cases/strict_antenna_clean.lyrdb > $(CHECK_DIR)/strict_antenna_cut.lyrdb
	$(call expect_failure,strict_antenna,strict_antenna_cut,python3 scripts/strict_antenna.py \
	  $(CHECK_DIR)/strict_antenna_cut.lyrdb,does not parse)
	grep -v '<name>Ant.i</name>' tests/cases/strict_antenna_clean.lyrdb > $(CHECK_DIR)/strict_antenna_no_category.lyrdb
	$(call expect_failure,strict_antenna,strict_antenna_no_category,python3 scripts/strict_antenna.py \
	  $(CHECK_DIR)/strict_antenna_no_category.lyrdb,has no category Ant.i$$)
	@rm -f $(CHECK_DIR)/strict_antenna_missing.lyrdb
	$(call expect_failure,strict_antenna,strict_antenna_missing,python3 scripts/strict_antenna.py \
	  $(CHECK_DIR)/strict_antenna_missing.lyrdb,no file $(CHECK_DIR)/strict_antenna_missing.lyrdb)
	@echo "test-checks: strict_antenna on strict_antenna_clean"
	@python3 scripts/strict_antenna.py tests/cases/strict_antenna_clean.lyrdb > $(CHECK_DIR)/strict_antenna_clean.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/strict_antenna_clean.log; echo "test-checks: strict_antenna failed the clean report"; exit 1; }
	@grep -q "^PASS strict_antenna: 0 markers in 31 categories" $(CHECK_DIR)/strict_antenna_clean.log \
	  || { echo "test-checks: strict_antenna passed the clean report without its PASS line"; exit 1; }
	@echo "test-checks: strict_antenna passed strict_antenna_clean as it must"

# Hand-off views of one revision: the timing model against the block's own
# port timing, OpenSTA's reading of its earliest arcs, and the SDC files. The
# LEF and pin order are compared with a second revision's when VIEWS_OTHER is
# set, the pin places with the base's when VIEWS_BASE is set, and the netlist
# and GDS with the revision's sign-off files when VIEWS_ODB and VIEWS_GDS are
# set. The GDS is read by KLayout's Python.
VIEWS ?= build/views/elblag_trig
CHECK_VIEWS_DIR := build/checks_views
CHECK_VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
view_option = $(if $(filter undefined,$(origin $(1))),,$(2) "$($(1))")
CHECK_VIEWS_OPTIONS = $(call view_option,VIEWS_OTHER,--other) $(call view_option,VIEWS_BASE,--base) \
  $(call view_option,VIEWS_ODB,--odb) $(call view_option,VIEWS_GDS,--gds)

.PHONY: check-views test-check-views

CHECK_VIEWS_OUT ?= $(CHECK_VIEWS_DIR)/$(notdir $(VIEWS))

check-views:
	$(CHECK_VIEWS_PYTHON) scripts/check_views.py $(VIEWS) $(CHECK_VIEWS_OPTIONS) --out $(CHECK_VIEWS_OUT)

# Run the views check on a bad folder, which must fail with every expected
# message (1: bad folder, 2: command, 3: messages as extended expressions)
define expect_views_failure
@echo "test-check-views: check_views on $(1)"
@if $(2) > $(CHECK_VIEWS_DIR)/$(1).log 2>&1; then \
  echo "test-check-views: check_views passed $(1)"; exit 1; \
fi
@grep -q "^FAIL check_views" $(CHECK_VIEWS_DIR)/$(1).log || { echo "test-check-views: no FAIL line on $(1)"; exit 1; }
@for message in $(3); do \
  grep -qE "$$message" $(CHECK_VIEWS_DIR)/$(1).log || { echo "test-check-views: missed '$$message' on $(1)"; exit 1; }; \
  echo "test-check-views: failed on $(1) as it must: $$message"; \
done
endef

# Write the bad folders from VIEWS, whose sign-off files are VIEWS_TEST_ODB
# and VIEWS_TEST_GDS: one with a damaged model arc, a fast model without its
# earliest arcs, a pin moved in the LEF and the pin order, an SDC that sources
# the sign-off tool, an SDC that names another design, a buffer of another
# drive in the netlist and a shape moved in the GDS, and one without a file.
# The arc is moved by 1 ns, so its message must give at least that.
VIEWS_TEST_ODB ?= $(FLOW_DIR)/final/$(DESIGN).odb
VIEWS_TEST_GDS ?= $(FLOW_DIR)/final/$(DESIGN).gds
VIEWS_BAD_MESSAGES := "slow: arc m_cap_tready setup rise: model [-0-9.]+ ns, block [-0-9.]+ ns, off by -1[0-9]{3} ps" \
  "fast: the model has no earliest clock-to-output arc on [0-9]+ of [0-9]+ outputs" \
  "fast: OpenSTA reading the model misses the block's earliest output change on [0-9]+ output arrivals" \
  "elblag_trig.lef differs between the folders: pin trig_pulse$$" \
  "elblag_trig.lef: pin trig_pulse at east Metal3 [0-9.]+ .*, the base's at east Metal3" \
  "elblag_trig.pins: pin trig_pulse at east Metal3 output [0-9.]+, the base's at east Metal3 output" \
  "elblag_trig_func.sdc line [0-9]+ sources /opt/signoff/sdc.tcl" \
  "elblag_trig_shift.sdc: current_design elblag_trig_b6, expected elblag_trig" \
  "elblag_trig.v differs from the netlist of .* in 1 lines beyond the module name" \
  "elblag_trig.gds differs from .* beyond the top cell's name: .*(box|polygon) only in"

test-check-views:
	@mkdir -p $(CHECK_VIEWS_DIR)
	python3 tests/cases/views_bad.py $(VIEWS) $(CHECK_VIEWS_DIR)/views_bad
	$(call expect_views_failure,views_bad,$(CHECK_VIEWS_PYTHON) scripts/check_views.py $(CHECK_VIEWS_DIR)/views_bad \
	  --other $(VIEWS) --base $(VIEWS) --odb $(VIEWS_TEST_ODB) --gds $(VIEWS_TEST_GDS) \
	  --out $(CHECK_VIEWS_DIR)/views_bad_run,$(VIEWS_BAD_MESSAGES))
	python3 tests/cases/views_bad.py $(VIEWS) $(CHECK_VIEWS_DIR)/views_missing --without elblag_trig_shift.sdc
	$(call expect_views_failure,views_missing,$(CHECK_VIEWS_PYTHON) scripts/check_views.py $(CHECK_VIEWS_DIR)/views_missing \
	  --out $(CHECK_VIEWS_DIR)/views_missing_run,"no file $(CHECK_VIEWS_DIR)/views_missing/elblag_trig_shift.sdc")
	@echo "test-check-views: the views check failed on both bad folders"

# Scale the capacitance of a SPEF file with a capacitance line that has no
# value, which must stop, and of the same file with the value, which must
# scale both capacitances
test-scale-spef:
	@mkdir -p $(CHECK_DIR)
	@echo "test-checks: scale_spef on scale_spef_bad"
	@if python3 flow/scale_spef.py tests/cases/scale_spef_bad.spef $(CHECK_DIR)/scale_spef_bad.spef 1.12 \
	  > $(CHECK_DIR)/scale_spef_bad.log 2>&1; then \
	  echo "test-checks: scale_spef passed scale_spef_bad"; exit 1; \
	fi
	@grep -q "scale_spef_bad.spef:17: cannot read the capacitance line" $(CHECK_DIR)/scale_spef_bad.log \
	  || { echo "test-checks: scale_spef stopped without naming the bad line"; exit 1; }
	@echo "test-checks: scale_spef stopped on scale_spef_bad as it must"
	@echo "test-checks: scale_spef on scale_spef_good"
	@python3 flow/scale_spef.py tests/cases/scale_spef_good.spef $(CHECK_DIR)/scale_spef_good.spef 1.12 \
	  > $(CHECK_DIR)/scale_spef_good.log 2>&1 || { cat $(CHECK_DIR)/scale_spef_good.log; exit 1; }
	@grep -qx "\\*D_NET net_a 0.00224" $(CHECK_DIR)/scale_spef_good.spef && grep -qx "2 u2:A 0.00112" $(CHECK_DIR)/scale_spef_good.spef \
	  || { echo "test-checks: scale_spef did not scale the net's capacitance by 1.12"; exit 1; }
	@echo "test-checks: scale_spef scaled scale_spef_good by 1.12 as it must"

# Hold a global route log whose repair left congestion and a setup miss to
# the timing gate before detailed routing, which must stop
test-route-gate:
	@mkdir -p $(CHECK_DIR)
	$(call expect_failure,route_gate,route_gate_late,python3 scripts/route_gate.py tests/cases/route_gate_late.log,3 congestion markers are left; slow setup -0.812 ns is below -0.36 ns)
