PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG = signoff/usbl.toml

include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/power.mk
include scripts/formal.mk

.PHONY: all cases bench mutants function own-mutants early check-floorplan ci signoff

all: place

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Mutants of chosen lines, listed in the script, each run through the bench of the configuration.
own-mutants:
	$(PYTHON) scripts/own_mutants.py

# PLACEMENT CHECKS
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py $<

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# Builds the layout and its views, signs them off with the command and runs the project's own checks.
# RELEASE=1 runs the command with --release.
RELEASE ?= 0
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh
