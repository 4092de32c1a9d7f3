# Reset transfer tests, included by the top make file

RESET_TESTS_OUT := build/reset_tests

.PHONY: reset-tests test-reset-tests

# Run every reset transfer test on the base and on each revision's patched copy
reset-tests: eco1-src eco2-src b6-src build/b6/design.json
	python3 tests/reset/run_reset_tests.py --out $(RESET_TESTS_OUT) \
	  --revision base:.:design.json \
	  --revision eco1:build/eco1/src:design.json \
	  --revision eco2:build/eco2/src:design.json \
	  --revision b6:build/b6/src:build/b6/design.json

# Show that the tests fail on the unmended transfer and on copies that load late or never
test-reset-tests:
	python3 tests/reset/run_reset_tests.py --out $(RESET_TESTS_OUT) --mutants
