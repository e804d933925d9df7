# SCAN, RESET AND BOUNDARY-SCAN SIMULATIONS
SCAN_BASE    ?= build/flow/results/ihp-sg13g2/truckee_ddc/base
SCAN_ECO     ?= build/flow/results/ihp-sg13g2/truckee_ddc/eco
SCAN_CHAINS  ?= $(SCAN_BASE)/scan_chains.json
# The latest database, from placement on, since chains are stitched during
# placement. The ECO keeps every chain's order.
SCAN_DB      ?= $(firstword $(wildcard $(SCAN_ECO)/6_final.odb \
                $(foreach stage,6_final 5_route 4_cts,$(SCAN_BASE)/$(stage).odb)) $(SCAN_BASE)/3_place.odb)
SCAN_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: scan-sim scan-sim-test scan-sim-spoils reset-xcheck reset-xcheck-spoils extest-sim extest-rtl extest-sim-spoils

# The database is named on the command line rather than as a prerequisite, so
# that a missing one fails here instead of starting the flow.
scan-sim:
	$(SCAN_PYTHON) scripts/scan_shift_sim --db $(SCAN_DB) --chains $(SCAN_CHAINS) --work build/scansim/shift

scan-sim-test:
	tests/scan_sim/run_tests.sh

# Adds spoiled copies of the chip's netlist and chains, from the last scan-sim
scan-sim-spoils:
	tests/scan_sim/run_tests.sh build/scansim/shift/truckee_ddc.v $(SCAN_CHAINS)

reset-xcheck:
	$(SCAN_PYTHON) scripts/reset_xcheck --work build/scansim/reset_xcheck

reset-xcheck-spoils:
	tests/reset_xcheck/run_spoils.sh

extest-sim:
	$(SCAN_PYTHON) tests/extest/extest_sim --db $(SCAN_DB) --work build/scansim/extest

extest-rtl:
	$(SCAN_PYTHON) tests/extest/extest_sim --rtl --work build/scansim/extest_rtl

# Needs the netlist that extest-sim writes
extest-sim-spoils:
	tests/extest/run_spoils.sh build/scansim/extest/truckee_ddc.v
