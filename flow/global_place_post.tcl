# AFTER GLOBAL PLACEMENT
# The read capture flops are moved to their SRAM pins first, the scan chains are then stitched in placement
# order, and the spare cells are added next to the placed logic.
source [file join [file dirname [info script]] capture_cells.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]
