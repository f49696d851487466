# Routed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics into each corner
# Read once, they reach only the first corner, and the fast corner's hold is
# then timed on estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results [dict create]

# Count cells and their area, without macros, fill and taps
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  if { [regexp {^(clkbuf|clkload|hold|rebuffer|split|wire)} [$inst getName]] } {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
dict set results "cells without fill and taps" $cells
dict set results "clock, hold and repair buffers" $buffers
dict set results "SLVT share of cells" [format %.3f [expr { double($slvt) / $cells }]]
dict set results "standard-cell area (um2)" [format %.1f $cell_area]
dict set results "utilization, core less macros" [format %.3f [expr { $cell_area / ($core_area - $macro_area) }]]

# Time every corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  dict set results "setup WNS, $corner (ps)" [sta::format_time [sta::worst_slack_scene $scene max] 1]
  dict set results "setup TNS, $corner (ps)" [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
  dict set results "hold WNS, $corner (ps)" [sta::format_time [sta::worst_slack_scene $scene min] 1]
  dict set results "hold TNS, $corner (ps)" [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]
}

# Count slew and capacitance violations
# The fanout count crashes OpenSTA on the routed match partition (in
# CheckFanouts::check), so fanout is left to the sign-off electrical check.
dict set results "max slew violations" [sta::max_slew_violation_count]
dict set results "max capacitance violations" [sta::max_capacitance_violation_count]

set report [open $::env(REPORTS_DIR)/final_summary.txt w]
dict for {name value} $results {
  puts $report [format "%-40s %s" $name $value]
  puts [format "Final: %-40s %s" $name $value]
}
close $report

# Write the worst paths of each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
  report_checks -path_delay min_max -scenes $corner -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/final_worst_path_$corner.txt
}
report_clock_skew -setup
report_clock_skew -hold

# Picture of the routed block
gui::show "source $::env(FLOW_LIB)/final_image.tcl" false
