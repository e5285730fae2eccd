# PHYSICAL FLOW
NUM_CORES ?= 8
FLOW_WORK ?= build/flow

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES)

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usbl/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usbl/eco

.PHONY: synth floorplan global-place place cts grt route final place-timing place-picture route-picture

# The flow tracks its own inputs by time, but not the hooks. A stage whose hooks changed is cleared,
# so that it and the stages after it run again.
SYNTH_INPUTS = flow/config.mk flow/synth_keep.tcl flow/flow.sdc $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(addprefix flow/,floorplan.tcl tracks.tcl fastroute.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_INPUTS = flow/parasitics.tcl flow/port_buffers.tcl flow/edge_cells.tcl flow/global_place_post.tcl \
               flow/scan_chains.tcl flow/spares.tcl flow/place_repair.tcl flow/capture_cells.tcl
CTS_INPUTS = flow/backend.mk flow/clock_trunk.tcl flow/clock_fanout.tcl flow/clock_balance.tcl flow/cts_repair.tcl
ROUTE_INPUTS = flow/global_route.tcl flow/antennas.tcl flow/decap.tcl

$(FLOW_WORK)/synth.stamp: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	mkdir -p $(@D) && touch $@

$(FLOW_WORK)/floorplan.stamp: $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	mkdir -p $(@D) && touch $@

$(FLOW_WORK)/place.stamp: $(PLACE_INPUTS)
	$(ORFS) clean_place
	mkdir -p $(@D) && touch $@

$(FLOW_WORK)/cts.stamp: $(CTS_INPUTS)
	$(ORFS) clean_cts
	mkdir -p $(@D) && touch $@

$(FLOW_WORK)/route.stamp: $(ROUTE_INPUTS)
	$(ORFS) clean_route
	mkdir -p $(@D) && touch $@

synth: $(FLOW_WORK)/synth.stamp
	$(ORFS) synth

floorplan: $(FLOW_WORK)/synth.stamp $(FLOW_WORK)/floorplan.stamp
	$(ORFS) floorplan

global-place: $(FLOW_WORK)/synth.stamp $(FLOW_WORK)/floorplan.stamp $(FLOW_WORK)/place.stamp
	$(ORFS) 3_3_place_gp

place: $(FLOW_WORK)/synth.stamp $(FLOW_WORK)/floorplan.stamp $(FLOW_WORK)/place.stamp
	$(ORFS) place

STAGE_STAMPS = $(addprefix $(FLOW_WORK)/,synth.stamp floorplan.stamp place.stamp cts.stamp route.stamp)

cts: $(STAGE_STAMPS)
	$(ORFS) cts

grt: $(STAGE_STAMPS)
	$(ORFS) grt

route: $(STAGE_STAMPS)
	$(ORFS) route

final: $(STAGE_STAMPS)
	$(ORFS) finish

$(FLOW_RESULTS)/1_synth.odb: synth
$(FLOW_RESULTS)/2_floorplan.odb: floorplan
$(FLOW_RESULTS)/3_3_place_gp.odb: global-place
$(FLOW_RESULTS)/3_place.odb: place
$(FLOW_RESULTS)/4_cts.odb: cts
$(FLOW_RESULTS)/5_1_grt.odb: grt
$(FLOW_RESULTS)/5_route.odb: route
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds: final

# PLACED DESIGN REPORTS
place-timing: $(FLOW_RESULTS)/3_place.odb
	for mode in func shift; do \
	  PLACED_ODB=$< MODE=$$mode openroad -no_init -no_splash -exit scripts/place_timing.tcl \
	    > $(FLOW_WORK)/place_timing_$$mode.txt || exit 1; \
	done

SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
               $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

place-picture: $(FLOW_RESULTS)/3_place.odb
	echo "read_db $<; write_def $(FLOW_WORK)/usbl_placed.def" | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_WORK)/usbl_placed.def \
	  -rd png=$(FLOW_WORK)/usbl_placed.png -rd small=$(FLOW_WORK)/usbl_placed_small.png -rd lefs="$(PICTURE_LEFS)"

route-picture: $(ECO_RESULTS)/6_final.odb
	echo "read_db $<; write_def $(FLOW_WORK)/usbl_routed.def" | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd design=$(FLOW_WORK)/usbl_routed.def \
	  -rd png=$(FLOW_WORK)/usbl_routed.png -rd small=$(FLOW_WORK)/usbl_routed_small.png -rd lefs="$(PICTURE_LEFS)"

# IR FEED POINTS
# The TopMetal1 straps are laid at the floorplan, so the feed points follow that database.
.PHONY: power-sources
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	POWER_ODB=$< POWER_TOML=signoff/usbl.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
