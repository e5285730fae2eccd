# Flat synthesis merges registers with equal inputs. The copies below are meant to be apart, so they are kept.

# BANK CONTROL COPIES
# Each SRAM gets its own copy of the sequencer's address and enable registers, placed at its pins.
set bank_copies {usbl_sequencer*/o:hist_* usbl_sequencer*/o:rep_* %u %ci1 usbl_sequencer*/t:$*dff* %i}
select -assert-min 5 {*}$bank_copies
setattr -set keep 1 {*}$bank_copies

# SLICE INPUT REGISTERS
# Each slice registers the replica signs and the pass tags once before its local fan-out.
# Merged, the copy of one slice would drive the lanes of all five across the die.
set slice_inputs {usbl_slice*/i:rep_bits usbl_slice*/i:tag_* %u %co1 usbl_slice*/t:$*dff* %i}
select -assert-min 5 {*}$slice_inputs
setattr -set keep 1 {*}$slice_inputs
