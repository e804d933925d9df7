# MEMORY BIST ON THE ROUTED NETLIST
SIMS_BASE          ?= build/flow/results/ihp-sg13g2/truckee_ddc/base
SIMS_ECO           ?= build/flow/results/ihp-sg13g2/truckee_ddc/eco
SIMS_PYTHON        ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The ECO's database once it exists, since that is the chip handed off
MBIST_DB           ?= $(firstword $(wildcard $(SIMS_ECO)/6_final.odb) $(SIMS_BASE)/6_final.odb)
MBIST_WORK         ?= build/sims/mbist
MBIST_SPOILS_WORK  ?= build/sims/mbist_spoils
MBIST_FAULT_MEMORY ?= 9

.PHONY: mbist-sim mbist-rtl mbist-sim-spoils

# A clean run and a run with one stuck read-data bit, side by side. The
# database is named on the command line, so a missing one fails here instead
# of starting the flow.
mbist-sim:
	$(SIMS_PYTHON) tests/mbist/mbist_sim --db $(MBIST_DB) --work $(MBIST_WORK) --fault $(MBIST_FAULT_MEMORY) --jobs 2

# A stuck bit in each of the 13 memories in turn
mbist-rtl:
	$(SIMS_PYTHON) tests/mbist/mbist_sim --rtl --work $(MBIST_WORK)_rtl $(foreach memory,0 1 2 3 4 5 6 7 8 9 10 11 12,--fault $(memory)) --jobs 2

# Needs the netlist that mbist-sim writes
mbist-sim-spoils:
	tests/mbist/run_spoils.sh $(MBIST_SPOILS_WORK) $(MBIST_WORK)/truckee_ddc.v
