# Reserved area for the rule-valid mask

# The mask goes between the match vector and the priority encoder in the middle
# strip, so the strip stays empty over its whole width just above the middle
# until then. The blockage is split at each tap cell inside it, because the
# detailed placer rejects a fixed cell under a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { double([[$block getDieArea] yMax]) / $dbu }]

# Find the strip between the backs of columns 1 and 2
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer -unique $edges]
if { [llength $edges] != 8 } {
  utl::error FLW 903 "Expected four SRAM columns, found [expr { [llength $edges] / 2 }]"
}
set strip_west [expr { double([lindex $edges 3]) / $dbu }]
set strip_east [expr { double([lindex $edges 4]) / $dbu }]

# Size the area across the strip, from the middle up
set reserve_area 364.0
set site_width 0.054
set row_height 0.27
set left [expr { ceil(($strip_west + $::env(MACRO_ROWS_HALO_X)) / $site_width) * $site_width }]
set right [expr { floor(($strip_east - $::env(MACRO_ROWS_HALO_X)) / $site_width) * $site_width }]
set bottom [expr { ceil($height / 2 / $row_height) * $row_height }]
set top [expr { $bottom + ceil($reserve_area / ($right - $left) / $row_height) * $row_height }]

# Find the tap cells inside it
set cuts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x_min [expr { double([$box xMin]) / $dbu }]
  set x_max [expr { double([$box xMax]) / $dbu }]
  set y_min [expr { double([$box yMin]) / $dbu }]
  set y_max [expr { double([$box yMax]) / $dbu }]
  if { [string match TAPCELL* [[$inst getMaster] getName]]
       && $x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top } {
    lappend cuts [list $x_min $x_max]
  }
}

# Block the area between them
# Edges less than half a site apart are taken as one, since a tap cell at the
# area's edge differs from it by rounding only.
set reserved 0.0
set x $left
foreach cut [lsort -real -unique -index 0 $cuts] {
  lassign $cut cut_left cut_right
  if { $cut_left > $x + $site_width / 2 } {
    create_blockage -region [list $x $bottom $cut_left $top]
    set reserved [expr { $reserved + ($cut_left - $x) * ($top - $bottom) }]
  }
  set x [expr { max($x, $cut_right) }]
}
if { $x < $right - $site_width / 2 } {
  create_blockage -region [list $x $bottom $right $top]
  set reserved [expr { $reserved + ($right - $x) * ($top - $bottom) }]
}
puts [format "Reserved %.1f um2 from (%.3f %.3f) to (%.3f %.3f)" $reserved $left $bottom $right $top]
