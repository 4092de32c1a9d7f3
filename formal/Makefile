# Bank read proof
#
# The proof task must pass. The broken task runs the same property on a copy
# of capture_ctrl with broken_read_advance.patch applied (the read position
# advances one cycle late, so two issues in a row read the same bank), and it
# passes only if the solver finds that failure.

BUILD := ../build/formal
SBY_JOBS := 2

.PHONY: all proof cover broken clean

all: proof cover broken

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

$(BUILD)/capture_ctrl.sv: ../rtl/capture_ctrl.sv broken_read_advance.patch
	mkdir -p $(BUILD)
	cp ../rtl/capture_ctrl.sv $@
	patch --no-backup-if-mismatch $@ broken_read_advance.patch

clean:
	rm -rf $(BUILD)
