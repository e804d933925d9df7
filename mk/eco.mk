# ROUTED TIMING ECO
# Two rounds on the routed base run, each against sign-off's own parasitics.
# The first (flow/scripts/eco_timing.tcl) repairs setup, hold, slew and
# capacitance with the resizer and writes the eco1 variant. Sign-off then
# extracts eco1, the chip is timed mode by mode as sign-off times it
# (flow/scripts/eco_signoff_find.tcl), which also times the swaps, buffers and
# pad delay cells that would mend what is left, and the second round
# (flow/scripts/eco_signoff.tcl) makes them: larger cells on setup paths and
# at pins near their slew or capacitance limit, a buffer where no larger cell
# does, a delay cell in front of each output pad short of hold, and a delay
# cell in front of every other endpoint short of hold. The flow then reports
# and streams the eco variant, which is the chip that is finished, checked and
# handed off.
ECO_BASE    := build/flow/results/ihp-sg13g2/truckee_ddc/base
ECO_FIRST   := build/flow/results/ihp-sg13g2/truckee_ddc/eco1
ECO_RESULTS := build/flow/results/ihp-sg13g2/truckee_ddc/eco
ECO_WORK    := build/eco
ECO_THREADS ?= 8
# The second round's margins in ns: hold at fast and setup at slow that an
# endpoint must reach, and the setup at slow in every mode that an endpoint
# other than a port must keep to take a delay cell; and the fraction of its
# slew or capacitance limit that a pin must keep.
ECO_HOLD_TARGET  := 0.05
ECO_SETUP_TARGET := 0.05
ECO_SETUP_ROOM   := 1.0
ECO_LIMIT_MARGIN := 0.1
ECO_MODES   := func shift capture bist bscan
ECO_LISTS   := $(foreach m,$(ECO_MODES),$(ECO_WORK)/find/$(m)_slow.tsv $(ECO_WORK)/find/$(m)_fast.tsv)

.PHONY: eco eco-find

eco: $(ECO_RESULTS)/6_final.odb

eco-find: $(ECO_LISTS)

# First round
$(ECO_FIRST)/6_final.odb: $(ECO_BASE)/6_final.odb flow/scripts/eco_timing.tcl flow/scripts/eco_fixes.tcl
	mkdir -p $(ECO_FIRST) $(ECO_WORK)
	signoff run $(CONFIG) -D variant=base -j $(JOBS) --only parasitics --out $(ECO_WORK)/signoff_base
	ECO_INPUT=$(ECO_BASE)/6_final.odb ECO_GUIDES=$(ECO_BASE)/route.guide \
	  ECO_SPEF_DIR=$(ECO_WORK)/signoff_base/parasitics ECO_REPORT_DIR=$(ECO_WORK) \
	  ECO_OUTPUT=$(ECO_WORK)/6_eco1.odb ECO_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) flow/scripts/eco_timing.tcl \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -30 $(ECO_WORK)/eco.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_FIRST)/6_final.sdc
	mv $(ECO_WORK)/6_eco1.odb $@

# Sign-off's parasitics of the first round
$(ECO_WORK)/signoff_eco1/parasitics/slow_1p08V_125C.spef: $(ECO_FIRST)/6_final.odb
	signoff run $(CONFIG) -D variant=eco1 -j $(JOBS) --only parasitics --out $(ECO_WORK)/signoff_eco1
	test -s $@ && test -s $(ECO_WORK)/signoff_eco1/parasitics/fast_1p32V_m40C.spef

# One list a mode and corner: setup at slow within 1 ns, hold at fast within
# 0.1 ns, and the timed repairs. Each session takes one thread; the second
# round makes the ten lists five at a time.
$(ECO_WORK)/find/%.tsv: $(ECO_WORK)/signoff_eco1/parasitics/slow_1p08V_125C.spef flow/scripts/eco_signoff_find.tcl constraints/*.sdc
	mkdir -p $(ECO_WORK)/find
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	if [ $$corner = slow ]; then bound=1.0; else bound=0.1; fi; \
	ECO_ODB=$(ECO_FIRST)/6_final.odb ECO_SPEF_DIR=$(ECO_WORK)/signoff_eco1/parasitics \
	  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SLACK_MAX=$$bound ECO_REPORT=$@.part \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/eco_signoff_find.tcl \
	  > $(ECO_WORK)/find/$*.log 2>&1 || { tail -30 $(ECO_WORK)/find/$*.log; exit 1; }
	grep -q "^eco find: $$(echo $* | cut -d_ -f1) " $(ECO_WORK)/find/$*.log
	mv $@.part $@

# Second round
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/signoff_eco1/parasitics/slow_1p08V_125C.spef \
    flow/scripts/eco_signoff_find.tcl flow/scripts/eco_signoff.tcl flow/scripts/eco_fixes.tcl constraints/*.sdc
	$(MAKE) -j 5 eco-find
	mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$(ECO_FIRST)/6_final.odb ECO_FIND_DIR=$(ECO_WORK)/find \
	  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) \
	  ECO_REPORT_DIR=$(ECO_WORK) ECO_OUTPUT=$(ECO_WORK)/6_eco2.odb ECO_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) flow/scripts/eco_signoff.tcl \
	  > $(ECO_WORK)/eco2.log 2>&1 || { tail -30 $(ECO_WORK)/eco2.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $(ECO_WORK)/6_eco2.odb $@

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) $(LATE_STAGES) FLOW_VARIANT=eco do-6_report do-gds
