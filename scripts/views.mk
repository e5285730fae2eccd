# HAND-OFF VIEWS AND CHECKS
# VIEWS_SPEF may name one nominal SPEF of VIEWS_ODB. Left empty, the parasitics are extracted from the
# routed database, or estimated at placement (and flagged) when it has no wires.
ECO_RESULTS ?= build/flow/results/ihp-sg13g2/usbl/eco
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_SPEF ?=
VIEWS_OUT ?= build/views
PAIR_OUT ?= build/pair
CLOCK_OUT ?= build/clock_tree
PYTHON ?= /usr/bin/python3

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/usbl_$(corner).lib)
VIEW_SDC = $(addprefix $(VIEWS_OUT)/constraints/,usbl_func.sdc usbl_shift.sdc usbl_ports.sdc)

.PHONY: views pair abutment clock-tree

views: $(VIEWS_OUT)/layout.tcl $(VIEW_LIBERTY) $(VIEWS_OUT)/usbl.gds $(VIEW_SDC)

# LEF, NETLIST, PIN ORDER, SPEF
$(VIEWS_OUT)/layout.tcl: $(VIEWS_ODB) $(VIEWS_SPEF) scripts/views.tcl scripts/corners.tcl
	mkdir -p $(VIEWS_OUT)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEW_OPENROAD) scripts/views.tcl > $(VIEWS_OUT)/views.log 2>&1 || (tail -20 $(VIEWS_OUT)/views.log; exit 1)
	grep -E '^(PINS|CLOCK|SPEF)' $(VIEWS_OUT)/views.log

# LIBERTY
# One corner a session, each from the func SDC without the clock pin's driver.
$(VIEWS_OUT)/usbl_%.lib: $(VIEWS_OUT)/layout.tcl scripts/timing_model.tcl $(wildcard constraints/*.sdc)
	CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEW_OPENROAD) scripts/timing_model.tcl > $(VIEWS_OUT)/usbl_$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/usbl_$*.log; exit 1)
	grep '^LIBERTY' $(VIEWS_OUT)/usbl_$*.log

# GDS AND SDC
$(VIEWS_OUT)/usbl.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# CHECKS
pair: $(VIEWS_OUT)/layout.tcl $(VIEW_LIBERTY)
	VIEWS_OUT=$(VIEWS_OUT) PAIR_OUT=$(PAIR_OUT) tclsh scripts/pair.tcl

abutment: $(VIEWS_OUT)/layout.tcl
	$(PYTHON) scripts/abutment.py $(VIEWS_OUT)/usbl.lef

clock-tree: $(VIEWS_OUT)/layout.tcl
	CLOCK_ODB=$(VIEWS_ODB) CLOCK_SPEF_DIR=$(VIEWS_OUT) CLOCK_OUT=$(CLOCK_OUT) \
	  $(VIEW_OPENROAD) scripts/clock_tree.tcl
