# METAL-ONLY CHANGE
# Release 1.2 connects spare gates on release 1.1's signed-off database and routes only the changed nets.
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usbl/metal
METAL_BASE ?= $(ECO_RESULTS)/6_final.odb

.PHONY: metal
