# CORNERS
# The kit has no SRAM view at -40 C. Its fast view (1.32 V, -55 C) stands in at the fast corner.
set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_views [dict create \
  slow_1p08V_125C slow_1p08V_125C \
  typ_1p20V_25C typ_1p20V_25C \
  fast_1p32V_m40C fast_1p32V_m55C]

# The kit's extraction rules are nominal only. Slow and fast take the spread of its other rule sets on capacitance.
set capacitance_scales [dict create \
  slow_1p08V_125C 1.12 \
  typ_1p20V_25C 1.0 \
  fast_1p32V_m40C 0.88]

proc read_corner_libraries {corner} {
  global sram_views
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_views $corner].lib
  }
}

proc check_corner {corner} {
  global corner_names
  if {$corner ni $corner_names} {
    error "unknown corner '$corner', expected one of: $corner_names"
  }
}

# A clk net that reaches more than the kit's fanout limit of 8 pins has no tree yet.
proc clock_tree_sinks {block} {
  set net [[$block findBTerm clk] getNet]
  return [llength [$net getITerms]]
}
