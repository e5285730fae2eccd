# FORMAL CHECKS
# CHAIN_GATE_MUTANT runs one mutant of scripts/chain_gate_proof.py alone. decode_gate_late must fail.
PYTHON ?= /usr/bin/python3
CHAIN_GATE_MUTANT ?=

.PHONY: chain-gate-proof

chain-gate-proof:
	$(PYTHON) scripts/chain_gate_proof.py $(addprefix --mutant ,$(CHAIN_GATE_MUTANT))
