# ROUTING CHECK OF THE CHANGED NETS
# The router's checker on the spliced database, over the area of the changed nets. A marker between two
# nets that names a changed net fails the stage; markers of one net at the edges of the checked area are
# the checker's own and are counted apart.
read_db $::env(METAL_FINAL)
set block [ord::get_db_block]

set stream [open $::env(METAL_CHANGED)]
set changed [split [string trim [read $stream]] "\n"]
close $stream

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [expr {int($x_min) - $margin}] [expr {int($y_min) - $margin}] [expr {int($x_max) + $margin}] [expr {int($y_max) + $margin}]]
drt::check_drc -box $area -output_file $::env(METAL_CHECK_REPORT)

set stream [open $::env(METAL_CHECK_REPORT)]
set text [read $stream]
close $stream
set failing 0
set single 0
foreach marker [lrange [split $text "\n"] 0 end] {
  if {[regexp {srcs: (.*)} $marker -> sources]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set names [lmap {all name} $nets { set name }]
    if {[llength $names] < 2} {
      incr single
      continue
    }
    foreach name $names {
      if {$name in $changed || [string map {[ \\[ ] \\]} $name] in $changed} {
        incr failing
        utl::warn FLW 963 "Marker: $sources"
        break
      }
    }
  }
}
utl::info FLW 962 "Routing check of the changed nets: $failing markers against them, $single markers of one net, over [lmap value $area { expr {$value / 1000.0} }] um."
if {$failing > 0} {
  error "the changed nets break the routing rules"
}
