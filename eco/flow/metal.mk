# METAL-ONLY CHANGE
# Release 1.2 connects spare gates on release 1.1's signed-off database and routes only the changed nets,
# in a scratch design whose other nets are held as special wiring. The spliced database then goes through
# the flow's own report and GDS steps in the variant metal. The thread count is fixed, so that runs compare.
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usbl/metal
METAL_WORK = $(FLOW_WORK)/objects/ihp-sg13g2/usbl/metal_eco
METAL_BASE ?= $(ECO_RESULTS)/6_final.odb
METAL_ORFS = $(ORFS) FLOW_VARIANT=metal NUM_CORES=8
METAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

METAL_ENV = METAL_BASE=$(abspath $(METAL_BASE)) \
  METAL_SPARES=eco/spares.csv METAL_REWIRE=eco/rewire.csv \
  METAL_CHANGED=$(METAL_WORK)/changed_nets.txt \
  METAL_PATCHED=$(METAL_WORK)/patched.odb METAL_PATCHED_DEF=$(METAL_WORK)/patched.def \
  METAL_ROUTED=$(METAL_WORK)/routed.odb METAL_MARKERS=$(METAL_WORK)/route_drc.rpt \
  METAL_ANTENNA_REPORT=$(METAL_WORK)/antenna.rpt METAL_FINAL=$(METAL_RESULTS)/6_1_fill.odb \
  METAL_CHECK_REPORT=$(METAL_WORK)/check_drc.rpt METAL_LEFS="$(METAL_LEFS)" METAL_THREADS=8

.PHONY: metal metal-patch metal-route metal-splice metal-check

metal: $(METAL_BASE)
	rm -rf $(METAL_WORK) $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/ihp-sg13g2/usbl/metal)
	mkdir -p $(METAL_WORK) $(METAL_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/usbl/metal
	$(MAKE) --no-print-directory metal-patch metal-route metal-splice metal-check
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report do-gds

metal-patch:
	$(METAL_ENV) openroad -no_init -no_splash -exit flow/metal_patch.tcl > $(METAL_WORK)/patch.log 2>&1 \
	  || (tail -20 $(METAL_WORK)/patch.log; exit 1)
	grep 'FLW-0961' $(METAL_WORK)/patch.log

metal-route:
	$(METAL_ENV) openroad -python -no_splash -exit flow/metal_route.py > $(METAL_WORK)/route.log 2>&1 \
	  || (tail -20 $(METAL_WORK)/route.log; exit 1)
	grep -E '^METAL|ANT-000[12]' $(METAL_WORK)/route.log
	@if grep -q 'violation type' $(METAL_WORK)/route_drc.rpt; then \
	  echo "the router left $$(grep -c 'violation type' $(METAL_WORK)/route_drc.rpt) markers"; exit 1; fi
	@grep -q 'Found 0 net violations' $(METAL_WORK)/route.log || (echo "antenna violations on the changed nets"; exit 1)

metal-splice:
	$(METAL_ENV) openroad -python -no_splash -exit flow/metal_splice.py > $(METAL_WORK)/splice.log 2>&1 \
	  || (tail -20 $(METAL_WORK)/splice.log; exit 1)
	grep '^METAL' $(METAL_WORK)/splice.log

metal-check:
	$(METAL_ENV) openroad -no_init -no_splash -threads 8 -exit flow/metal_check.tcl > $(METAL_WORK)/check.log 2>&1 \
	  || (grep -E 'FLW-096[23]|Error' $(METAL_WORK)/check.log; exit 1)
	grep 'FLW-0962' $(METAL_WORK)/check.log

# PATCH TIMING
# Setup and hold at every corner in both modes on the paths that the patch changes or loads, for the ECO's
# database and for release 1.1's, each from its own extraction.
TIMING_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
METAL_TIMING = $(METAL_WORK)/timing

.PHONY: metal-timing

metal-timing:
	mkdir -p $(METAL_TIMING)
	for side in base:$(METAL_BASE) metal:$(METAL_RESULTS)/6_1_fill.odb; do \
	  name=$${side%%:*}; odb=$${side#*:}; mkdir -p $(METAL_TIMING)/$$name; \
	  EXTRACT_ODB=$$odb EXTRACT_OUT=$(METAL_TIMING)/$$name openroad -no_init -no_splash -threads 8 -exit \
	    scripts/eco_extract.tcl > $(METAL_TIMING)/$$name/extract.log 2>&1 || exit 1; \
	  for corner in $(TIMING_CORNERS); do for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode ECO_ODB=$$odb ECO_SPEF=$(METAL_TIMING)/$$name/usbl_$$corner.spef \
	      openroad -no_init -no_splash -threads 4 -exit scripts/eco_timing.tcl 2>&1 | grep '^ECO_TIMING' \
	      | sed "s/^/$$name /" || exit 1; \
	  done; done; \
	done | tee $(METAL_TIMING)/paths.txt

# PATCH MAPPING AIDS
# Nets of the read multiplexer that equal an address decode, over all 256 addresses, and the free Via1
# sites on every spare pin under release 1.1's Metal2 wiring. eco/spares.csv was mapped with both.
.PHONY: metal-decodes metal-access

metal-decodes:
	$(PYTHON) eco/decode_nets.py $(ECO_RESULTS)/6_final.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

metal-access:
	openroad -python -no_splash -exit eco/pin_access.py $(METAL_BASE)
