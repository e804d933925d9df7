# SEAL RING AND FILL
# The flow's 6_final.gds gets the kit's seal ring and the density fill in its
# top cell. Fill is added to the GDS alone, never to the database.
GDS_RESULTS ?= build/flow/results/ihp-sg13g2/truckee_ddc/eco
GDS_FINAL   := $(GDS_RESULTS)/6_final.gds
GDS_SEALED  := $(GDS_RESULTS)/6_final_sealed.gds
GDS_WORK    := build/gdsfinish

.PHONY: gds-finish

gds-finish: $(GDS_SEALED)

$(GDS_SEALED): $(GDS_FINAL) scripts/finish_gds.sh scripts/finish_gds.py
	scripts/finish_gds.sh $< $@ $(GDS_WORK)
