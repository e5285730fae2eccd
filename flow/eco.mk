# POST-ROUTE ECO
# The routed base database is repaired with extracted parasitics in the variant eco, which then goes
# through the flow's own report and GDS steps. The thread count is fixed, so that runs compare.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=8

.PHONY: eco

eco: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/ihp-sg13g2/usbl/eco)
	ECO_BASE_ODB=$(abspath $<) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
