# LEGALIZATION
# Timing repair in this stage can size up an edge flop, which is FIRM at its pin, into the FIRM port buffer
# beside it (6 such overlaps in one run), and the legalizer moves neither. Firm cells are freed for one
# legalization, in which only the overlapping cells move, and the moved cells' nets are rerouted.
set firm {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend firm $inst
    $inst setPlacementStatus PLACED
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
puts "LEGALIZATION: [llength $firm] firm cells freed for one legalization"

# ANTENNAS
# A 30% ratio margin leaves room for the detailed router's own detours, which the global route can't see.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
