# Match partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus { name low high } {
  set pins {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Find the channel mouths between the south row of SRAMs
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend rams $inst
  }
}
set south [tcl::mathfunc::min {*}[lmap inst $rams { [$inst getBBox] yMin }]]
set edges {}
foreach inst $rams {
  set box [$inst getBBox]
  if { [$box yMin] == $south } {
    lappend edges [list [$box xMin] [$box xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
if { [llength $edges] != 4 } {
  utl::error FLW 902 "Expected four SRAMs on the south edge, found [llength $edges]"
}
set west_mouth [format "bottom:%.3f-%.3f" \
  [expr { double([lindex $edges 0 1]) / $dbu }] [expr { double([lindex $edges 1 0]) / $dbu }]]
set east_mouth [format "bottom:%.3f-%.3f" \
  [expr { double([lindex $edges 2 1]) / $dbu }] [expr { double([lindex $edges 3 0]) / $dbu }]]
set strip_mouth [format "bottom:%.3f-%.3f" \
  [expr { double([lindex $edges 1 1]) / $dbu }] [expr { double([lindex $edges 2 0]) / $dbu }]]

# Find the M5 supply straps
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique $straps]

# Keep the pin placer off the straps
# A pin under a strap has no way north on M5 and shorted to the strap in
# run match-13.
foreach strap $straps {
  exclude_io_pin_region -region [format "bottom:%.3f-%.3f" \
    [expr { double([lindex $strap 0]) / $dbu - 0.064 }] [expr { double([lindex $strap 1]) / $dbu + 0.064 }]]
}

# Key bits 47:0 at the west channel
set_io_pin_constraint -region $west_mouth -group -order -pin_names [concat \
  key_valid [bus key_data 0 47]]

# Key bits 95:48 at the east channel
set_io_pin_constraint -region $east_mouth -group -order -pin_names [bus key_data 48 95]

# Local hit at the middle strip, below the encoder
set_io_pin_constraint -region $strip_mouth -group -order -pin_names [concat \
  hit_valid hit_found [bus hit_index 0 7]]

# Update port at the middle strip, below the update engine
# At the west channel's mouth the operands crossed column 1's SRAM to their
# registers at the strip's south end, and in run match-15 a hold buffer on
# that wire left upd_wdata 87.4 ps short of setup at SS.
# The operands form a group of their own, since the clock and scan pins and
# the straps leave no 41 free tracks in a row at the strip's mouth.
set_io_pin_constraint -region $strip_mouth -group -order -pin_names [concat \
  upd_wr [bus upd_addr 0 2] [bus upd_op 0 2] upd_start upd_busy]
set_io_pin_constraint -region $strip_mouth -group -order -pin_names [bus upd_wdata 0 31]

# Place pins on free M5 tracks, two tracks apart, from a track outwards
proc free_track { x straps dbu } {
  set clearance [expr { round(0.064 * $dbu) }]
  foreach strap $straps {
    if { $x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance } {
      return 0
    }
  }
  return 1
}

proc place_on_tracks { pins x step straps dbu } {
  foreach pin $pins {
    while { ![free_track $x $straps $dbu] } {
      incr x $step
    }
    place_pin -pin_name $pin -layer M5 -location [list [expr { double($x) / $dbu }] 0] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    incr x [expr { 2 * $step }]
  }
}

# Clock in the middle, with reset and scan beside it
# These pins go on free M5 tracks by hand, at the mouth of the middle strip,
# so that they stand in the middle of the south edge whatever the strip's
# width.
set pitch [expr { round(0.048 * $dbu) }]
set offset [expr { round(0.012 * $dbu) }]
set middle [expr { $offset + ([[$block getDieArea] xMax] / 2 - $offset) / $pitch * $pitch }]
place_on_tracks [concat clk [bus scan_out 0 7]] $middle $pitch $straps $dbu
place_on_tracks [concat scan_en rst_n [bus scan_in 0 7]] [expr { $middle - 2 * $pitch }] \
  [expr { -$pitch }] $straps $dbu
