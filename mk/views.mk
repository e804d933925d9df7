# HAND-OFF VIEWS
# GDS with seal ring and fill, abstract LEF, Liberty and sign-off's SPEF at the
# slow and fast corners, the netlist and each mode's SDC, all from the routed
# chip. Needs a sign-off run on it for the SPEF.
VIEW_DIR      ?= build/views
VIEW_ODB      ?= $(RESULTS)/6_final.odb
VIEW_SPEF_DIR ?= build/signoff/truckee_ddc/parasitics
VIEW_MODES    ?= func shift capture bist bscan

.PHONY: views

views: $(VIEW_ODB) $(GDS_SEALED)
	mkdir -p $(VIEW_DIR)
	cp $(GDS_SEALED) $(VIEW_DIR)/truckee_ddc.gds
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
	    openroad -exit -no_init -no_splash -threads 4 scripts/write_views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/write_mode_sdc.tcl > $(VIEW_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$mode.log; exit 1; }; \
	done
	ls -l $(VIEW_DIR)
