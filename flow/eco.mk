# POST-ROUTE ECO
# The routed base database is repaired with extracted parasitics in the variant eco, which then goes
# through the flow's own report and GDS steps. A second round repairs what the first one's moves left on
# estimated wires: in run K, moved clock leaves left 2 SRAM data pins 0.031 ns short of hold at sign-off.
# The thread count is fixed, so that runs compare.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=8

.PHONY: eco

eco: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/ihp-sg13g2/usbl/eco)
	ECO_BASE_ODB=$(abspath $<) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_round_1.odb
	ECO_BASE_ODB=$(abspath $(ECO_RESULTS)/6_0_round_1.odb) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_round_2
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
