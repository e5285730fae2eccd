# AFTER GLOBAL PLACEMENT
# The scan chains are stitched in placement order, and the spare cells are added next to the placed logic.
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]
