# Tests of the six-bank derivative, included by the top make file

B6_TESTS_OUT := build/b6_tests

.PHONY: b6-tests test-b6-tests

# Run the locked bench with the six-bank read checks bound in, and the overrun test
b6-tests: b6-src build/b6/design.json
	python3 tests/b6/run_b6_tests.py --src build/b6/src --design build/b6/design.json --out $(B6_TESTS_OUT)

# Show that every check fails on its mutant
test-b6-tests: b6-src build/b6/design.json
	python3 tests/b6/run_b6_tests.py --src build/b6/src --design build/b6/design.json --out $(B6_TESTS_OUT) --mutants
