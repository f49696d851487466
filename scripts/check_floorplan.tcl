# Floorplan and scan targets of a placed level
#
# openroad -exit -no_init scripts/check_floorplan.tcl with LEVEL and ODB set in
# the environment. Exits 1 on any miss or anything it cannot read.

set level $::env(LEVEL)
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass { message } {
  puts "check_floorplan: pass $message"
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Read a flow setting from the level's configuration, or from the shared one
proc setting { name } {
  global level
  foreach file [list flow/$level/config.mk flow/common.mk] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { [regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value] } {
      return $value
    }
  }
  fail "no setting $name in flow/$level/config.mk or flow/common.mk"
  return ""
}

# Targets of each level
array set utilization_target {acl_match 0.52 acl_renc 0.58}
array set top_layer {acl_match M6 acl_renc M6 bosna_acl M7}
array set chains {acl_match 8 acl_renc 6}
set chain_limit 700
set utilization_tolerance 0.03

if { ![info exists top_layer($level)] } {
  puts "check_floorplan: unknown level $level"
  exit 1
}

puts "check_floorplan: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the routing layers of the flow
set layer [setting MAX_ROUTING_LAYER]
if { $layer != $top_layer($level) } {
  fail "MAX_ROUTING_LAYER is $layer, the target $top_layer($level)"
} else {
  pass "signals route up to $layer"
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDF* [$master getName]] } {
    incr flops
  } elseif { [string match DFF* [$master getName]] || [string match ASYNC* [$master getName]] } {
    incr plain_flops
  }
}

# Check utilization: standard cells over the core less the macros
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
if { [info exists utilization_target($level)] } {
  set utilization [expr { $cell_area / ($core_area - $macro_area) }]
  set target $utilization_target($level)
  set message [format "utilization %.3f, target %.2f within %.2f" $utilization $target $utilization_tolerance]
  if { abs($utilization - $target) > $utilization_tolerance } {
    fail $message
  } else {
    pass $message
  }
}

# Check the outline: partitions rectangular, the top 4:3
set width [microns [$die dx]]
set height [microns [$die dy]]
if { $level == "bosna_acl" } {
  set aspect [expr { $width / $height }]
  set message [format "die %.2f x %.2f um, aspect %.4f, target 4:3" $width $height $aspect]
  if { abs($aspect - 4.0 / 3.0) > 0.005 } {
    fail $message
  } else {
    pass $message
  }
} else {
  pass [format "die %.2f x %.2f um" $width $height]
}

# Check that every flip-flop is a scan flip-flop and that the chains can hold them
if { $plain_flops > 0 } {
  fail "$plain_flops flip-flops are not scan flip-flops"
} elseif { $flops == 0 } {
  fail "no scan flip-flops found"
} else {
  pass "$flops scan flip-flops, no plain ones"
}
# Find the scan input or scan_out port that a net reaches through buffers
proc scan_successor { net } {
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none ""]
}

# Walk each scan chain from its scan_in port to its scan_out port
if { [info exists chains($level)] } {
  set visited [dict create]
  set walked 0
  for { set chain 0 } { $chain < $chains($level) } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      fail "chain $chain has no scan_in port net"
      continue
    }
    set net [$port getNet]
    set length 0
    set end "nothing"
    while { $length <= $chain_limit + 1 } {
      lassign [scan_successor $net] kind object
      if { $kind == "port" } {
        set end [$object getName]
        break
      }
      if { $kind == "none" } {
        break
      }
      if { [dict exists $visited [$object getName]] } {
        fail "chain $chain reaches [$object getName] a second time"
        break
      }
      dict set visited [$object getName] $chain
      incr length
      set net [[$object findITerm QN] getNet]
    }
    incr walked $length
    set message "chain $chain: $length flip-flops, limit $chain_limit"
    if { $end != "scan_out\[$chain\]" } {
      fail "$message, ends on $end, not scan_out\[$chain\]"
    } elseif { $length > $chain_limit } {
      fail $message
    } else {
      pass $message
    }
  }
  if { $walked != $flops } {
    fail "the chains hold $walked of $flops scan flip-flops"
  } else {
    pass "the chains hold every scan flip-flop"
  }
}

# Find the edge that a pin lies on
proc pin_edge { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

# Expected pin edges, by pattern, first match wins
switch $level {
  acl_match {
    set pin_edges {{VDD none} {VSS none} {* south}}
  }
  acl_renc {
    set pin_edges {{VDD none} {VSS none} {req_* west} {key_* east} {* any}}
  }
  bosna_acl {
    set pin_edges {{VDD none} {VSS none} {req_* west} {res_* west} {clk west} {rst_n west}
                   {p* north} {scan_* north} {* any}}
  }
}

# Check the pin edges
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach rule $pin_edges {
    lassign $rule pattern edge
    if { [string match $pattern $name] } {
      break
    }
  }
  if { $edge == "none" || $edge == "any" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  set found [pin_edge $bterm]
  if { $found != $edge } {
    fail "pin $name is on the $found edge, not $edge"
  }
  incr pins
}
pass "$pins pins checked against their edges"

# Check the match partition's SRAMs: four columns facing their channels, never turned
if { $level == "acl_match" } {
  if { [llength $macros] != 16 } {
    fail "[llength $macros] SRAMs, not 16"
  }
  set columns {}
  foreach inst $macros {
    lappend columns [[$inst getBBox] xMin]
  }
  set columns [lsort -integer -unique $columns]
  if { [llength $columns] != 4 } {
    fail "SRAMs stand in [llength $columns] columns, not 4"
  } else {
    set rows {}
    foreach inst $macros {
      lappend rows [[$inst getBBox] yMin]
    }
    set rows [lsort -integer -unique $rows]
    if { [llength $rows] != 4 } {
      fail "SRAMs stand in [llength $rows] rows, not 4"
    }
    foreach inst $macros {
      set column [lsearch $columns [[$inst getBBox] xMin]]
      set row [lsearch $rows [[$inst getBBox] yMin]]
      set want [lindex {MY R0 MY R0} $column]
      if { $row % 2 == 0 } {
        set want [lindex {R180 MX R180 MX} $column]
      }
      if { [$inst getOrient] != $want } {
        fail "SRAM [$inst getName] in column $column row $row has orientation [$inst getOrient], not $want"
      }
    }
    pass "16 SRAMs in four columns and rows, columns 0 and 2 mirrored, rows 0 and 2 flipped"
  }

  # Check the M5 straps against the SRAM pin edges and the pins
  # Every M4 pin stub turns to M3 or M5 within half a micron of its SRAM on
  # the channel side, and a pin under a strap has no way in on M5.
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
  if { [llength $straps] == 0 } {
    fail "no M5 straps found"
  }
  set clearance [expr { round(0.5 * $dbu) }]
  set crowded 0
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getOrient] == "MY" || [$inst getOrient] == "R180" } {
      set channel [list [$box xMax] [expr { [$box xMax] + $clearance }]]
    } else {
      set channel [list [expr { [$box xMin] - $clearance }] [$box xMin]]
    }
    set edge [lindex $channel [expr { [$inst getOrient] == "MY" || [$inst getOrient] == "R180" ? 0 : 1 }]]
    foreach strap $straps {
      if { [lindex $strap 1] > [lindex $channel 0] && [lindex $strap 0] < [lindex $channel 1] } {
        incr crowded
        fail [format "M5 strap %.3f-%.3f within 0.5 um of the pin edge of [$inst getName] at %.3f" \
          [microns [lindex $strap 0]] [microns [lindex $strap 1]] [microns $edge]]
        break
      }
    }
  }
  if { $crowded == 0 } {
    pass "no M5 strap within 0.5 um of an SRAM pin edge"
  }
  set covered 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach strap $straps {
          if { [$box xMax] + round(0.064 * $dbu) > [lindex $strap 0] && [$box xMin] - round(0.064 * $dbu) < [lindex $strap 1] } {
            incr covered
            fail "pin [$bterm getName] lies within 0.064 um of an M5 strap"
          }
        }
      }
    }
  }
  if { $covered == 0 } {
    pass "no pin within 0.064 um of an M5 strap"
  }

  # Check an M5 track over every SRAM pin
  # The pins are M4 stubs 36 nm wide at the SRAM edge, and where the channel
  # is crowded the router reaches them from M5. With 13.2 um channels no M5
  # track crossed the pins of column 2 (run match-19).
  set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
  set spans [dict create]
  set unreached 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$iterm getBBox]
      set span [list [$box xMin] [$box xMax]]
      if { ![dict exists $spans $span] } {
        set inside 0
        foreach x $tracks {
          if { $x >= [$box xMin] && $x <= [$box xMax] } {
            set inside 1
            break
          }
        }
        dict set spans $span $inside
      }
      if { ![dict get $spans $span] } {
        incr unreached
        if { $unreached <= 3 } {
          fail [format "no M5 track crosses pin %s/%s at %.3f-%.3f um" [$inst getName] \
            [[$iterm getMTerm] getName] [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  if { [llength $tracks] == 0 } {
    fail "no M5 tracks found"
  } elseif { $unreached == 0 } {
    pass "an M5 track crosses every SRAM pin"
  } else {
    fail "$unreached SRAM pins have no M5 track across them"
  }

  # Check the area kept free for the late change
  set reserved 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set reserved [expr { $reserved + [microns [$box getDX]] * [microns [$box getDY]] }]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]
           && [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
           && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax] } {
        fail "cell [$inst getName] lies in the reserved area"
      }
    }
  }
  set message [format "reserved area %.1f um2, at least 350" $reserved]
  if { $reserved < 350.0 } {
    fail $message
  } else {
    pass $message
  }
}

# Check the top's partitions: pins of each row facing the channel between the rows
if { $level == "bosna_acl" } {
  set matches {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "acl_match" } {
      lappend matches $inst
    } elseif { [string match R90 [$inst getOrient]] || [string match R270 [$inst getOrient]] } {
      fail "macro [$inst getName] is turned to [$inst getOrient]"
    }
  }
  if { [llength $matches] != 4 } {
    fail "[llength $matches] match instances, not 4"
  }
  set rows [lsort -integer -unique [lmap inst $matches { [$inst getBBox] yMin }]]
  if { [llength $rows] != 2 } {
    fail "match instances stand in [llength $rows] rows, not 2"
  } else {
    foreach inst $matches {
      set want [expr { [[$inst getBBox] yMin] == [lindex $rows 1] ? "R0" : "MX" }]
      if { [$inst getOrient] != $want } {
        fail "[$inst getName] has orientation [$inst getOrient], not $want"
      }
    }
    set channel [microns [expr { [lindex $rows 1] - [lindex $rows 0] - [[[lindex $matches 0] getMaster] getHeight] }]]
    set message [format "channel between the match rows %.2f um, at most 12" $channel]
    if { $channel > 12.0 || $channel < 0.0 } {
      fail $message
    } else {
      pass $message
    }
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $level FAILED, $failures misses"
  exit 1
}
puts "check_floorplan: $level passed"
