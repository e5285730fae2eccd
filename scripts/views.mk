# HAND-OFF VIEWS AND CHECKS
# VIEWS_SPEF may name one nominal SPEF of VIEWS_ODB. Left empty, the parasitics are extracted from the
# routed database, or estimated at placement (and flagged) when it has no wires.
ECO_RESULTS ?= build/flow/results/ihp-sg13g2/usbl/eco
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SPEF ?=
VIEWS_OUT ?= build/views
# SPARES_MAP may name a metal-only change's table of the spares it used, which the spares list then marks.
SPARES_MAP ?=
PAIR_OUT ?= build/pair
CLOCK_OUT ?= build/clock_tree
SEAM_OUT ?= $(VIEWS_OUT)/seam
PYTHON ?= /usr/bin/python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/usbl_$(corner).lib)
VIEW_SDC = $(addprefix $(VIEWS_OUT)/constraints/,usbl_func.sdc usbl_shift.sdc usbl_ports.sdc)
VIEW_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(VIEW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

.PHONY: views pair abutment clock-tree seam west-edge decap lef-compare

views: $(VIEWS_OUT)/layout.tcl $(VIEW_LIBERTY) $(VIEWS_OUT)/usbl.gds $(VIEW_SDC)

# LEF, NETLISTS, PIN ORDER, SCAN CHAINS, SPEF
# layout.tcl is the stamp of this step, so it is removed again when the antenna data or the read-back fails.
$(VIEWS_OUT)/layout.tcl: $(VIEWS_ODB) $(VIEWS_SPEF) $(SPARES_MAP) scripts/views.tcl scripts/corners.tcl scripts/lef_antenna.py \
  scripts/lef_read.tcl
	mkdir -p $(VIEWS_OUT)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_OUT) SPARES_MAP=$(SPARES_MAP) \
	  $(VIEW_OPENROAD) scripts/views.tcl > $(VIEWS_OUT)/views.log 2>&1 || (tail -20 $(VIEWS_OUT)/views.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/lef_antenna.py --lef $(VIEWS_OUT)/usbl.lef --ports $(VIEWS_OUT)/antenna_ports.txt \
	  $(VIEW_CELL_LEFS) >> $(VIEWS_OUT)/views.log 2>&1 || (rm -f $@; tail -5 $(VIEWS_OUT)/views.log; exit 1)
	VIEWS_OUT=$(VIEWS_OUT) $(VIEW_OPENROAD) scripts/lef_read.tcl > $(VIEWS_OUT)/lef_read.log 2>&1 \
	  && ! grep -E '^\[(WARNING|ERROR)' $(VIEWS_OUT)/lef_read.log || (rm -f $@; cat $(VIEWS_OUT)/lef_read.log; exit 1)
	cat $(VIEWS_OUT)/lef_read.log >> $(VIEWS_OUT)/views.log
	grep -E '^(PINS|SPARES|NETLIST|SCAN|ANTENNA|LEF|CLOCK|SPEF)' $(VIEWS_OUT)/views.log

# LIBERTY
# One corner and one mode a session, each from that mode's SDC without the clock pin's driver. The model of
# a corner is the func model, with the shift model's setup and hold arcs on the pins that func leaves untimed
# (scan_en). model/usbl_<corner>-<mode>.lib keeps both halves.
VIEW_MODE_MODELS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,$(VIEWS_OUT)/model/usbl_$(corner)-$(mode).lib))
.SECONDARY: $(VIEW_MODE_MODELS)

$(VIEWS_OUT)/model/usbl_%.lib: $(VIEWS_OUT)/layout.tcl scripts/timing_model.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEW_OPENROAD) scripts/timing_model.tcl > $(@:.lib=.log) 2>&1 || (tail -20 $(@:.lib=.log); exit 1)
	grep '^LIBERTY' $(@:.lib=.log)

$(VIEWS_OUT)/usbl_%.lib: $(VIEWS_OUT)/model/usbl_%-func.lib $(VIEWS_OUT)/model/usbl_%-shift.lib scripts/model_splice.tcl
	tclsh scripts/model_splice.tcl $(word 1,$^) $(word 2,$^) $@

# GDS AND SDC
# The GDS is streamed by the flow. Its outline and cell instances are held to the database before the copy.
$(VIEWS_OUT)/usbl.gds: $(VIEWS_GDS) $(VIEWS_OUT)/layout.tcl scripts/gds_check.py
	$(KLAYOUT_PYTHON) scripts/gds_check.py $< $(VIEWS_OUT)/usbl.lef $(VIEWS_OUT)/cell_counts.txt
	cp $< $@

# Each mode is written out resolved by its own session. The ports file holds the port lines of the func mode,
# which both modes share.
$(VIEWS_OUT)/constraints/usbl_func.sdc $(VIEWS_OUT)/constraints/usbl_shift.sdc: $(VIEWS_OUT)/constraints/usbl_%.sdc: \
  $(VIEWS_OUT)/layout.tcl scripts/mode_sdc.tcl $(wildcard constraints/*.sdc)
	MODE=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEW_OPENROAD) scripts/mode_sdc.tcl > $(VIEWS_OUT)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/sdc_$*.log; exit 1)
	grep '^SDC' $(VIEWS_OUT)/sdc_$*.log

$(VIEWS_OUT)/constraints/usbl_ports.sdc: $(VIEWS_OUT)/constraints/usbl_func.sdc
	grep -E '^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_input_transition)' $< > $@
	grep -c . $@

# CHECKS
pair: $(VIEWS_OUT)/layout.tcl $(VIEW_LIBERTY)
	VIEWS_OUT=$(VIEWS_OUT) PAIR_OUT=$(PAIR_OUT) tclsh scripts/pair.tcl

abutment: $(VIEWS_OUT)/layout.tcl
	$(PYTHON) scripts/abutment.py $(VIEWS_OUT)/usbl.lef

# Two instances abutted east to west at the macro width, DRC on a band around the seam. SEAM_PITCH
# overrides the placement pitch of the row.
SEAM_PITCH ?=
seam: $(VIEWS_OUT)/usbl.gds $(VIEWS_OUT)/layout.tcl
	$(KLAYOUT_PYTHON) scripts/seam.py --gds $(VIEWS_OUT)/usbl.gds --lef $(VIEWS_OUT)/usbl.lef --out $(SEAM_OUT) \
	  $(if $(SEAM_PITCH),--pitch $(SEAM_PITCH))

clock-tree: $(VIEWS_OUT)/layout.tcl
	CLOCK_ODB=$(VIEWS_ODB) CLOCK_SPEF_DIR=$(VIEWS_OUT) CLOCK_OUT=$(CLOCK_OUT) \
	  $(VIEW_OPENROAD) scripts/clock_tree.tcl

# West inputs and east outputs: the cells between pin and register, the slews of those boundary nets, and
# hold at the fast corner without one delay cell. Fails on a west pin-to-register path of 150 um or more, or
# a boundary slew of 0.3 ns or more at the slow corner. WEST_TIMING=0 reads only the placement, so WEST_ODB
# may be any stage's database.
WEST_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
WEST_TIMING ?= 1
WEST_ODB ?= $(VIEWS_ODB)
west-edge: $(if $(filter 1,$(WEST_TIMING)),$(VIEWS_OUT)/layout.tcl)
	mkdir -p $(VIEWS_OUT)
	status=0; for corner in $(if $(filter 1,$(WEST_TIMING)),$(WEST_CORNERS),$(firstword $(WEST_CORNERS))); do \
	  WEST_ODB=$(WEST_ODB) WEST_SPEF=$(VIEWS_OUT)/usbl_$$corner.spef WEST_OUT=$(VIEWS_OUT) CORNER=$$corner \
	    WEST_TIMING=$(WEST_TIMING) $(VIEW_OPENROAD) scripts/west_edge.tcl > $(VIEWS_OUT)/west_edge_$$corner.log 2>&1 \
	    || status=1; \
	  grep '^WEST' $(VIEWS_OUT)/west_edge_$$corner.log || { tail -20 $(VIEWS_OUT)/west_edge_$$corner.log; status=1; }; \
	done; exit $$status

# Decap capacitance and spread on the signed-off database, against the specification's target.
DECAP_ODB ?= $(VIEWS_ODB)
decap:
	mkdir -p $(VIEWS_OUT)
	DECAP_ODB=$(DECAP_ODB) DECAP_OUT=$(VIEWS_OUT) $(VIEW_OPENROAD) scripts/decap_check.tcl > $(VIEWS_OUT)/decap.log 2>&1; \
	  status=$$?; grep '^DECAP' $(VIEWS_OUT)/decap.log || { tail -20 $(VIEWS_OUT)/decap.log; status=1; }; exit $$status

# The built abstract's outline and pins against release 1.0's, which the chip's floorplan uses.
lef-compare: $(VIEWS_OUT)/layout.tcl
	$(PYTHON) scripts/lef_compare.py $(VIEWS_OUT)/usbl.lef
