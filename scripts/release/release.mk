# ==============================================================================
# release.mk   Comparison of a build's final layouts with another build's
# ==============================================================================
# make compare-layouts OTHER=DIR   the final DEF, netlist and parasitics of both
#                                  levels equal to DIR's byte for byte, and the
#                                  GDS equal but for its header dates
# make test-compare-layouts        the comparison on small good and bad builds

OTHER ?=

.PHONY: compare-layouts test-compare-layouts
compare-layouts:
	@test -n "$(OTHER)" || { echo "LAYOUT_COMPARE FAIL cannot run: OTHER names no build folder"; exit 1; }
	$(PYTHON) scripts/release/compare_layouts.py --build $(BUILD_DIR) --other $(OTHER) $(addprefix --level ,$(LEVELS))

test-compare-layouts:
	$(PYTHON) scripts/release/test_compare_layouts.py $(BUILD_DIR)/test_compare_layouts
