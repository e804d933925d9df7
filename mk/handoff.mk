# PINOUT AND BSDL
# Both files are committed in doc/. The pinout comes from a routed database and
# the BSDL from the RTL and that pinout, so bsdl must follow every pinout.
HANDOFF_RUN    ?= pass3
HANDOFF_ODB    ?= $(if $(RESULTS),$(RESULTS),build/flow/results/ihp-sg13g2/truckee_ddc/base)/6_final.odb
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_DIR    ?= build/handoff
BSDL           ?= doc/truckee_ddc.bsd
BSDL_CELLS     ?= build/scansim/extest/boundary_cells.tsv

.PHONY: pinout bsdl bsdl-check bsdl-check-test

pinout:
	openroad -python -exit -no_splash -threads 1 scripts/write_pinout.py \
	  --odb $(HANDOFF_ODB) --run $(HANDOFF_RUN) --out doc/pinout.rst

bsdl:
	$(HANDOFF_PYTHON) scripts/write_bsdl.py --pinout doc/pinout.rst --out $(BSDL)

# The committed BSDL must match a fresh one, pass UrJTAG's parser and list the
# cells that the EXTEST simulation found.
bsdl-check:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/write_bsdl.py --pinout doc/pinout.rst --out $(HANDOFF_DIR)/truckee_ddc.bsd
	diff -u $(BSDL) $(HANDOFF_DIR)/truckee_ddc.bsd
	$(HANDOFF_PYTHON) scripts/check_bsdl.py --bsdl $(BSDL) --cells $(BSDL_CELLS)

bsdl-check-test:
	HANDOFF_DIR=$(HANDOFF_DIR) bash tests/bsdl_check.sh $(BSDL_CELLS)
