# PROJECT CHECKS
# Targets that signoff does not judge. Each reads what a flow or sign-off run
# left behind and fails when that is missing.
CHECKS_DIR   ?= build/checks
CHECKS_BASE  ?= build/flow/results/ihp-sg13g2/truckee_ddc/eco
CHECKS_PLACED ?= build/flow/results/ihp-sg13g2/truckee_ddc/base/3_place.odb
SIGNOFF_OUT  ?= build/signoff/truckee_ddc
FINAL_ODB    ?= $(CHECKS_BASE)/6_final.odb
TECH_LEF     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PYTHON_EXE   ?= python3

# Sign-off analyses power and IR at its [power] corner, the typical one by default.
IR_SUPPLY_V ?= 1.20

# The core is sized for the specification's 53%, so the placed design may not
# exceed it. Below 50% the core would be larger than the logic needs.
UTILIZATION_ODB ?= $(CHECKS_PLACED)
UTILIZATION_MIN ?= 50
UTILIZATION_MAX ?= 53

.PHONY: checks check-supply-em report-ir report-utilization ir-bist test-checks margins pad-timing \
        check-antenna-gds check-tm2-space

checks: check-supply-em report-ir report-utilization

check-supply-em:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/check_supply_em.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB) --lef $(TECH_LEF) \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --signoff-report $(SIGNOFF_OUT)/report.json \
	  --supply $(IR_SUPPLY_V) --scale 1.25 --derate 0.6 --report $(CHECKS_DIR)/supply_em.txt

report-ir:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/report_ir_per_rail.py --report-json $(SIGNOFF_OUT)/report.json --ir $(SIGNOFF_OUT)/ir \
	  --supply $(IR_SUPPLY_V) --scale 1.25 --limit-pct 2.0 --report $(CHECKS_DIR)/ir_per_rail.txt

report-utilization:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_MIN=$(UTILIZATION_MIN) \
	  UTILIZATION_MAX=$(UTILIZATION_MAX) openroad -exit -no_init -no_splash -threads 2 \
	  scripts/report_utilization.tcl | tee $(CHECKS_DIR)/utilization.txt

# Needs the routed database and runs sign-off's power and ir checks on the BIST
# window of the zero_lag run.
ir-bist:
	SIGNOFF_OUT=$(SIGNOFF_OUT) FINAL_ODB=$(FINAL_ODB) PYTHON_EXE=$(PYTHON_EXE) bash scripts/ir_bist.sh

# Each check fails on spoilt inputs and passes a good one.
test-checks:
	bash tests/em_check.sh
	bash tests/ir_check.sh
	bash tests/utilization_check.sh
	bash tests/ir_bist_check.sh
	bash tests/excerpts_check.sh
	bash tests/gds_rule_checks.sh

# THE KIT'S RULES ON THE SEALED GDS THAT SIGN-OFF DOES NOT SHOW
# The antenna rules with the metal and gates inside the SRAMs and pads, a
# driver or diode counting only from the layer that joins it (over half an
# hour on this die), and TM2.bR, the space beside wide TopMetal2
# (doc/gds_finish.rst, Rules that sign-off does not show).
GDS_CHECK ?= $(GDS_SEALED)

check-antenna-gds: $(GDS_CHECK)
	mkdir -p $(CHECKS_DIR)
	KLAYOUT_THREADS=$(JOBS) bash scripts/check_antenna_gds.sh $(GDS_CHECK) truckee_ddc $(CHECKS_DIR)/antenna_gds \
	  | tee $(CHECKS_DIR)/antenna_gds.txt

check-tm2-space: $(GDS_CHECK)
	mkdir -p $(CHECKS_DIR)
	bash scripts/check_tm2_wide_space.sh $(GDS_CHECK) truckee_ddc $(CHECKS_DIR)/tm2_space \
	  | tee $(CHECKS_DIR)/tm2_space.txt

# Worst paths of the tracker loop and the port budgets, one corner a session,
# from sign-off's own database, Liberty and parasitics.
margins:
	mkdir -p $(CHECKS_DIR)
	for corner in slow fast; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) MARGIN_CORNER=$$corner MARGIN_MODE=func \
	    MARGIN_REPORT=$(CHECKS_DIR)/margins_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 2 scripts/report_margins.tcl \
	    > $(CHECKS_DIR)/margins_$$corner.log 2>&1 || { tail -5 $(CHECKS_DIR)/margins_$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/margins_$$corner.txt; \
	done

# Worst setup and hold slack at every signal pad, in each mode at the slow and
# fast corners, one corner a session, from sign-off's own database, Liberty and
# parasitics (doc/integration.rst, Pad timing).
PAD_MODES ?= func shift capture bist bscan

pad-timing:
	mkdir -p $(CHECKS_DIR)
	for mode in $(PAD_MODES); do for corner in slow fast; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) MARGIN_CORNER=$$corner MARGIN_MODE=$$mode MARGIN_WHAT=pads \
	    MARGIN_REPORT=$(CHECKS_DIR)/pads_$${mode}_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 2 scripts/report_margins.tcl \
	    > $(CHECKS_DIR)/pads_$${mode}_$$corner.log 2>&1 || { tail -5 $(CHECKS_DIR)/pads_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(CHECKS_DIR)/pads_*_slow.txt $(CHECKS_DIR)/pads_*_fast.txt
