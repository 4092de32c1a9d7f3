# Bank read and bank range proofs
#
# The proof task must pass. The broken task runs the same property on a copy
# of capture_ctrl with broken_read_advance.patch applied (the read position
# advances one cycle late, so two reads issued in a row hit the same bank), and it
# passes only if the solver finds that failure.
#
# The range proof shows that every bank number stays below 12, so the read
# enables of banks 4 to 7 never depend on bit 3 of the read bank. Its broken
# task applies tests/cases/bank_range_bad.patch and must fail.
#
# The overrun proof runs on the ECO 2 copy and is not part of all: the top
# make file's formal target makes that copy and then runs both. It shows that the flag's set wins over its clear in the same
# cycle, which the ports cannot show. Its broken task applies
# tests/cases/overrun_clear_wins.patch to that copy and must fail.

BUILD := ../build/formal
SBY_JOBS := 2

.PHONY: all proof cover broken range range-broken eco2-overrun clean

all: proof cover broken range range-broken

proof:
	@echo "formal: proving that no bank is read in two consecutive cycles"
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/bank_read_proof bank_read.sby proof
	@grep -q "^PASS" $(BUILD)/bank_read_proof/status || { echo "formal: proof did not pass"; exit 1; }

cover:
	@echo "formal: covering back-to-back reads, a stall and a second record"
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/bank_read_cover bank_read.sby cover
	@grep -q "^PASS" $(BUILD)/bank_read_cover/status || { echo "formal: a cover point was not reached"; exit 1; }

broken: $(BUILD)/capture_ctrl.sv
	@echo "formal: checking that the broken copy fails"
	sby -f -d $(BUILD)/bank_read_broken bank_read.sby broken
	@grep -q "^FAIL" $(BUILD)/bank_read_broken/status || { echo "formal: broken copy was not caught"; exit 1; }

range:
	@echo "formal: proving that every bank number stays below 12"
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/bank_range_proof bank_range.sby proof
	@grep -q "^PASS" $(BUILD)/bank_range_proof/status || { echo "formal: range proof did not pass"; exit 1; }

range-broken: $(BUILD)/bank_range/capture_ctrl.sv
	@echo "formal: checking that the broken range copy fails"
	sby -f -d $(BUILD)/bank_range_broken bank_range.sby broken
	@grep -q "^FAIL" $(BUILD)/bank_range_broken/status || { echo "formal: broken range copy was not caught"; exit 1; }

$(BUILD)/bank_range/capture_ctrl.sv: ../rtl/capture_ctrl.sv ../tests/cases/bank_range_bad.patch
	mkdir -p $(@D)
	cp ../rtl/capture_ctrl.sv $@
	patch --no-backup-if-mismatch $@ ../tests/cases/bank_range_bad.patch

ECO2_RTL := ../build/eco2/src/rtl

eco2-overrun: $(BUILD)/overrun/elblag_trig.sv
	@echo "formal: proving the overrun flag's set, clear and hold on the ECO 2 copy"
	sby -f -d $(BUILD)/overrun_proof overrun_flag.sby proof
	@grep -q "^PASS" $(BUILD)/overrun_proof/status || { echo "formal: overrun proof did not pass"; exit 1; }
	sby -f -d $(BUILD)/overrun_cover overrun_flag.sby cover
	@grep -q "^PASS" $(BUILD)/overrun_cover/status || { echo "formal: a set meeting a clear was not reached"; exit 1; }
	sby -f -d $(BUILD)/overrun_broken overrun_flag.sby broken
	@grep -q "^FAIL" $(BUILD)/overrun_broken/status || { echo "formal: broken overrun copy was not caught"; exit 1; }

$(BUILD)/overrun/elblag_trig.sv: $(ECO2_RTL)/elblag_trig.sv ../tests/cases/overrun_clear_wins.patch
	mkdir -p $(@D)
	cp $(ECO2_RTL)/elblag_trig.sv $@
	patch --no-backup-if-mismatch $@ ../tests/cases/overrun_clear_wins.patch

$(BUILD)/capture_ctrl.sv: ../rtl/capture_ctrl.sv broken_read_advance.patch
	mkdir -p $(BUILD)
	cp ../rtl/capture_ctrl.sv $@
	patch --no-backup-if-mismatch $@ broken_read_advance.patch

clean:
	rm -rf $(BUILD)
