.PHONY: check-slice-tests

# SLICE TESTS
# The slice's own bench drives only the slice ports. It checks slice_idle over every tile at
# several pixel rates and every packed word against the model, at GROUPS 2, and a GROUPS 1 slice
# is either refused at elaboration or must match the model too. SLICE_TEST_OPTIONS takes more
# options of the script, such as --replace rtl/fmc_slice.sv=COPY.
SLICE_TESTS_DIR := build/checks/slice_tests
SLICE_TEST_OPTIONS ?=

check-slice-tests:
	@test -n '$(SLICE_TEST_SIMULATOR)' || { echo "FAIL  slice_tests: SLICE_TEST_SIMULATOR is not set (tools/checks.mk)"; exit 1; }
	scripts/check_slice_tests --work $(SLICE_TESTS_DIR) --simulator '$(SLICE_TEST_SIMULATOR)' $(SLICE_TEST_OPTIONS)
