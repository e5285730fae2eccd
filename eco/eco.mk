# RELEASE 1.2 FUNCTION
# The release 1.1 sources stay as they are. make patched copies them to build/patched, applies the release 1.2
# patch and points the copy's design.json into it, from scratch on every call, so the copy always follows
# the patch and the sources. To change the patch, edit the copy and run make eco-patch before anything
# rebuilds it.
ECO_CONFIG = signoff/usbl_eco.toml
PATCHED = build/patched

.PHONY: patched patched-bench patched-function patched-mutants eco-patch

patched:
	eco/apply_patch.sh $(PATCHED)

patched-bench: patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/patched_bench

patched-function: patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/patched_function

patched-mutants: patched
	$(PYTHON) eco/mutants.py

eco-patch:
	eco/make_patch.sh $(PATCHED)
