# ROUTED TIMING ECO
# Sign-off extracts the routed base run, the ECO repairs setup, hold, slew and
# capacitance against those parasitics, and the flow then reports and streams
# the eco variant.
ECO_BASE    := build/flow/results/ihp-sg13g2/truckee_ddc/base
ECO_RESULTS := build/flow/results/ihp-sg13g2/truckee_ddc/eco
ECO_WORK    := build/eco
ECO_THREADS ?= 8

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE)/6_final.odb flow/scripts/eco_timing.tcl flow/scripts/eco_fixes.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	signoff run $(CONFIG) -D variant=base -j $(JOBS) --only parasitics --out $(ECO_WORK)/signoff
	ECO_INPUT=$(ECO_BASE)/6_final.odb ECO_GUIDES=$(ECO_BASE)/route.guide \
	  ECO_SPEF_DIR=$(ECO_WORK)/signoff/parasitics ECO_REPORT_DIR=$(ECO_WORK) \
	  ECO_OUTPUT=$(ECO_WORK)/6_eco.odb ECO_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) flow/scripts/eco_timing.tcl \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -30 $(ECO_WORK)/eco.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $(ECO_WORK)/6_eco.odb $@

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) $(LATE_STAGES) FLOW_VARIANT=eco do-6_report do-gds
