# Match partition outline

# The sixteen slice SRAMs stand in four columns of four. Columns 0 and 1 face
# each other across a channel, as do columns 2 and 3, and a strip between
# columns 1 and 2 holds the last AND level, the match vector, the priority
# encoder and the update engine. The rows of SRAMs stack with no strip
# between them. The channels have a set width and the strip takes the rest of
# the free area that the utilization asks for, but never less than its minimum.
# At 7.1 um the strip's mouth could not hold the update operands' pins beside
# the clock and scan pins (trial of run match-20).
set strip_min 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set ram [$db findMaster $::env(SLICE_RAM)]
set ram_width [expr { double([$ram getWidth]) / $dbu }]
set ram_height [expr { double([$ram getHeight]) / $dbu }]

# Sum the standard-cell area with every flop as its scan twin
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    set scan_area [expr { $scan_area + $twin_area - $area }]
    incr flops
  }
}
set scan_cell_area [expr { $cell_area + $scan_area }]
set free_area [expr { $scan_cell_area / $::env(UTILIZATION) }]

# Round the height up to 2.16 um, a multiple of both the row height and the M4
# pitch, so that the upper SRAMs sit flush with the north edge with their pins
# on track
# Flipped rows stand half an M4 pitch off the unflipped ones, which costs
# three half pitches over the stack.
set height_step 2.16
set height [expr { 4 * $ram_height + 3 * 0.024 }]
set height [expr { ceil($height / $height_step - 1e-6) * $height_step }]

# Solve the channel width for the free area and round the width to the site
set site_width 0.054
set width [expr { ($free_area + 16 * $ram_width * $ram_height) / $height }]
set channel $::env(CHANNEL_WIDTH)
set width [expr { max($width, 4 * $ram_width + 2 * $channel + $strip_min) }]
set width [expr { ceil($width / $site_width) * $site_width }]
set strip [expr { $width - 4 * $ram_width - 2 * $channel }]
if { $width * $height > $::env(DIE_AREA_MAX) } {
  utl::error FLW 904 [format "Outline %.3f x %.3f um is %.1f um2, over the %s um2 allowed" \
    $width $height [expr { $width * $height }] $::env(DIE_AREA_MAX)]
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

# Record the outline
set utilization [expr { $scan_cell_area / ($width * $height - 16 * $ram_width * $ram_height) }]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {name value} [list \
  "standard-cell area, synthesized (um2)" [format %.1f $cell_area] \
  "flops swapped to scan flops" $flops \
  "scan flop area added (um2)" [format %.1f $scan_area] \
  "standard-cell area with scan (um2)" [format %.1f $scan_cell_area] \
  "target utilization" $::env(UTILIZATION) \
  "outline (um)" [format "%.3f x %.3f" $width $height] \
  "channel width (um)" [format %.3f $channel] \
  "middle strip width (um)" [format %.3f $strip] \
  "free area (um2)" [format %.1f [expr { $width * $height - 16 * $ram_width * $ram_height }]] \
  "utilization" [format %.3f $utilization]] {
  puts $report [format "%-40s %s" $name $value]
  puts [format "Outline: %-40s %s" $name $value]
}
close $report
