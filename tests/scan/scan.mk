# ----------------------------------------------------------------------------
# scan.mk : scan reset check on broken netlists
# ----------------------------------------------------------------------------

SCAN_BAD_BUILD := $(BUILD)/scan_bad

.PHONY: test-scan-sim

# Broken copies of the routed netlist, each of which scan-sim must fail for
# its own reason
test-scan-sim: eco
	python3 tests/scan/test_bad_netlists.py --netlist $(NETLIST) --chains $(CHAINS) --models $(KIT_MODELS) \
	    --simulator '$(SIM)' --work $(SCAN_BAD_BUILD)
