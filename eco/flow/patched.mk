# SYNTHESIS OF THE PATCHED COPY
# Release 1.2's RTL is synthesised from the patched copy with the base variant's settings, in a variant of its
# own, so that the base variant keeps release 1.1's netlist.
PATCHED_RTL = build/patched/rtl
PATCHED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usbl/patched
PATCHED_DIGEST = $(FLOW_WORK)/patched_synth.sha256
PATCHED_ORFS = $(ORFS) FLOW_VARIANT=patched

.PHONY: patched-synth

patched-synth: $(PATCHED_RESULTS)/1_2_yosys.v

# make patched writes the copy afresh, so its dates always look new to the flow. The digest file is replaced
# only when the content of the patched RTL or of the synthesis settings changes, and synthesis follows it.
$(PATCHED_DIGEST): patched
	mkdir -p $(@D)
	sha256sum $(PATCHED_RTL)/*.sv $(SYNTH_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCHED_RESULTS)/1_2_yosys.v: $(PATCHED_DIGEST)
	$(PATCHED_ORFS) clean_synth
	$(PATCHED_ORFS) VERILOG_FILES="$$(ls $(abspath $(PATCHED_RTL))/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth \
	  || (rm -f $@; exit 1)
