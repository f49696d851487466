# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] xMax]) / $dbu }]

proc bus { name low high } {
  set pins {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

proc span { edge low high } {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

proc box { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 933 "No instance $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# Find the encoder, the action SRAM and the west match column
lassign [box u_renc] renc_west renc_south renc_east renc_north
lassign [box u_action_ram.u_macro] ram_west ram_south ram_east ram_north
lassign [box u_match0] match_west
set middle [expr { ($renc_south + $renc_north) / 2 }]

# Put the clock and core reset opposite the encoder's clock pin
set_io_pin_constraint -region [span left [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]] \
  -pin_names clk
set_io_pin_constraint -region [span left [expr { $middle + 0.2 }] [expr { $middle + 0.4 }]] \
  -pin_names rst_n

# Put the request opposite the encoder's request pins, in the same order
set_io_pin_constraint -region [span left $renc_south [expr { $middle - 0.3 }]] -group -order \
  -pin_names [bus req_tuple 0 51]
set_io_pin_constraint -region [span left [expr { $middle + 0.5 }] $renc_north] -group -order \
  -pin_names [concat req_valid [bus req_tuple 52 103]]

# Put the tag and result between the encoder and the top of the action SRAM
set_io_pin_constraint -region [span left $renc_north $ram_north] -group -order \
  -pin_names [concat [bus req_tag 0 15] res_valid res_hit [bus res_rule 0 9] \
    [bus res_action 0 31] [bus res_tag 0 15]]

# Put the APB at the west end of the north edge, over the bridge
set_io_pin_constraint -region [span top 0 [expr { $match_west / 2 }]] -group -order \
  -pin_names [concat pclk presetn psel penable pwrite [bus paddr 0 15] [bus pwdata 0 31] \
    [bus prdata 0 31] pready pslverr]

# Put scan on the north edge, east of the APB, over the west strip
# The span stops 2 um short of the match column. Pins placed against the
# partition's corner left their routes within the spacing of its obstruction.
set_io_pin_constraint -region [span top [expr { $match_west / 2 }] [expr { $match_west - 2.0 }]] \
  -pin_names [concat scan_en [bus scan_in 0 39] [bus scan_out 0 39]]
