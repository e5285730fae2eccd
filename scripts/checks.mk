# NETLIST SIMULATION CHECKS
# NETLIST is a Verilog netlist or an OpenROAD database, from which a netlist is written first.
PYTHON ?= /usr/bin/python3
NETLIST ?= build/flow/results/ihp-sg13g2/usbl/base/3_place.odb
CHECKS_WORK ?= build/checks

.PHONY: scan-flush reset-xcheck

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(NETLIST) --work $(CHECKS_WORK)/scan_flush

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(NETLIST) --work $(CHECKS_WORK)/reset_xcheck
