# Trigger path unit test, included by the top Makefile and run from the repository root

TRIGGER_PATH_TAPS ?= 11
TRIGGER_PATH_RANDOM ?= 8
TRIGGER_PATH_SEED ?= 1

.PHONY: trigger-path-cases trigger-path-test trigger-path-test-all

# Write the generated cases into tests/cases
trigger-path-cases:
	python3 model/gen_cases.py

# Compare the RTL with the model on the cases and on random configurations
trigger-path-test:
	python3 tests/trigger_path/run_trigger_path.py --taps $(TRIGGER_PATH_TAPS) --random $(TRIGGER_PATH_RANDOM) --seed $(TRIGGER_PATH_SEED)

# Run the same at every legal tap count
trigger-path-test-all:
	python3 tests/trigger_path/run_trigger_path.py --taps 11 13 15 --random $(TRIGGER_PATH_RANDOM) --seed $(TRIGGER_PATH_SEED)
