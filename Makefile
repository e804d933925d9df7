SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP      := truckee_ddc
CONFIG   := signoff/$(TOP).toml
# The flow's run is the base variant; the routed timing ECO writes the eco
# variant, which is the chip that is finished, checked and handed off.
BASE     := build/flow/results/ihp-sg13g2/$(TOP)/base
RESULTS  := build/flow/results/ihp-sg13g2/$(TOP)/eco
PLACED   := $(BASE)/3_place.odb
JOBS     ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include flow/flow.mk
include mk/eco.mk mk/gds.mk mk/views.mk mk/checks.mk mk/scan.mk mk/sims.mk mk/handoff.mk
include model/murphi/Makefile.model

.PHONY: all test ci bench bist-fault mutants early check-floorplan check-trunk check-routing-layers signoff drc-extra clean

# The routed chip with its seal ring and fill, and the hand-off views
all: gds-finish views

$(BASE)/6_final.gds $(BASE)/6_final.odb:
	$(MAKE) flow-final

# CI
test: ci

ci: bench bist-fault test-checks flow-place early check-floorplan scan-sim reset-xcheck

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The memory BIST status read in the cycle after done rises, with a forced
# read-data fault; it reaches inside the chip, so it runs beside sign-off's bench.
bist-fault:
	bash tb/run_fault_bench.sh

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

early: $(PLACED)
	signoff run $(CONFIG) -j $(JOBS) --early $(PLACED) --out build/signoff/early

check-floorplan: $(PLACED)
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

$(PLACED):
	$(MAKE) flow-place

# ROUTED CHECKS
# The trunk's width and spacing, and the routing layers of every signal wire.
check-trunk: $(RESULTS)/6_final.odb
	TRUNK_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_clock_trunk.tcl

check-routing-layers: $(RESULTS)/6_final.odb
	ROUTED_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_routing_layers.tcl

# SIGN-OFF
# The run of a commit writes its own figures to runs/signoff.csv, which the
# record check of later working runs compares against.
signoff: $(GDS_SEALED)
	signoff run $(CONFIG) -j $(JOBS) --record

# The kit's extra DRC rules, which sign-off leaves out above 10,000 cells, on
# the sealed and filled GDS: sign-off's drc alone, from a copy of the sign-off
# configuration with them on, over 2.5 hours on this die. Run it with nothing
# else: with the extra rules a check of this die takes over 20 GB.
DRC_EXTRA_CONFIG := build/signoff/$(TOP)_drc_extra.toml

drc-extra: $(GDS_SEALED)
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) -j $(JOBS) --only drc --out build/signoff/drc_extra

clean:
	rm -rf build/flow build/signoff
