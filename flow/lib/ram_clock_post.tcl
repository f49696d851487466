# SRAM clock pins on the register tree

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# register tree at the level whose arrival comes closest to the planned
# offset ahead of the earliest of the SRAM's own write registers. The SRAMs'
# typical-only view keeps 50 ps of hold at the fast corner, and the early clock
# turns the write data's hold miss into margin. Hold binds at the fast corner,
# so every arrival here is the earliest over the corners, the fast one's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(RAM_CLOCK_OFFSET)
set buffer_master [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)]
set clock_name $::env(RAM_CLOCK)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the registers' mean clock arrival
set arrivals {}
foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
  if { ![get_property [get_cells -of_objects $pin] is_memory] } {
    lappend arrivals [get_property $pin arrival_min_rise]
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "SRAM clock: %d registers, mean arrival %.1f ps" [llength $arrivals] $mean]

# Find the clock input of a tree cell
proc clock_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# List the ungated tree nets above a register, nearest first
# Nets below a clock gate are left out, since the SRAMs must see every edge.
proc tree_nets { flop } {
  set nets {}
  set iterm [$flop findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set net [$iterm getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    lappend nets $net
    if { $driver == "NULL" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set nets {}
    }
    set iterm [clock_input $driver]
  }
  return $nets
}

# Find the registers that drive an SRAM's write data, through buffers
proc write_flops { ram } {
  set flops {}
  foreach iterm [$ram getITerms] {
    if { ![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 8 } { incr depth } {
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver == "NULL" } {
        break
      }
      if { [$driver findITerm CLK] != "NULL" } {
        lappend flops $driver
        break
      }
      set net [[clock_input $driver] getNet]
    }
  }
  return $flops
}

# Arrival at the output of a tree net's driver, or at the clock port
proc net_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_min_rise]
    }
  }
  return 0.0
}

# Stand a buffer in the channel in front of each SRAM clock pin
set rams {}
set count 0
foreach entry $::ram_clock_pins {
  lassign $entry ram original_net
  set pin [$ram findITerm clk]
  set box [$ram getBBox]
  set pin_box [$pin getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set step [expr { round(2.0 * $dbu) }]
  set core [$block getCoreArea]
  set pin_y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - round(1.0 * $dbu)) }]
  if { [$ram getOrient] in {MY R180} } {
    set buffer_x [expr { [$box xMax] + $step }]
  } else {
    set buffer_x [expr { [$box xMin] - $step - [$buffer_master getWidth] }]
  }
  set buffer [odb::dbInst_create $block $buffer_master ram_clock_buffer_$count]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set ram_net [odb::dbNet_create $block ram_clock_$count]
  $ram_net setSigType CLOCK
  [$buffer findITerm Y] connect $ram_net
  $pin connect $ram_net
  set flops [write_flops $ram]
  if { [llength $flops] == 0 } {
    utl::error FLW 940 "SRAM [$ram getName] has no register on its write data"
  }
  set flop_arrivals [lmap flop $flops { get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise }]
  set ram_target [expr { [tcl::mathfunc::min {*}$flop_arrivals] - $offset }]
  set candidates [lrange [tree_nets [lindex $flops 0]] 0 5]
  lappend rams [list $ram $buffer $candidates $ram_target]
  incr count
}

# Put a delay buffer in front of a clock cell's input
# The buffer stands the given number of rows off the cell, towards the middle
# of the core, and its net is named apart from it.
proc delay_in_front { inst master name rows } {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set source [$input getNet]
  set stage [odb::dbInst_create $block $master $name]
  lassign [$inst getLocation] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr { $y > [[$block getCoreArea] yCenter] ? -$rows * $row_height : $rows * $row_height }]
  $stage setLocation $x [expr { $y + $step }]
  $stage setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block ${name}_net]
  $stage_net setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $stage_net
  $input connect $stage_net
}

# Pick the tree level for each SRAM
# The buffer and its wires add about the same delay everywhere, so it is
# measured once on the first SRAM, and each SRAM then takes the level whose
# driver arrival plus that delay comes closest to the target.
proc ram_pin { ram } {
  return [get_pins "[$ram getName]/clk"]
}

lassign [lindex $rams 0] ram buffer candidates ram_target
set net [lindex $candidates 0]
[$buffer findITerm A] connect $net
estimate_parasitics -placement
set insertion [expr { [get_property [ram_pin $ram] arrival_min_rise] - [net_arrival $net] }]
[$buffer findITerm A] disconnect
puts [format "SRAM clock: buffer and wires add %.1f ps" $insertion]

foreach entry $rams {
  lassign $entry ram buffer candidates ram_target
  set best_net "NULL"
  set best_error 0
  foreach net $candidates {
    set error [expr { abs([net_arrival $net] + $insertion - $ram_target) }]
    if { $best_net == "NULL" || $error < $best_error } {
      set best_net $net
      set best_error $error
    }
  }
  [$buffer findITerm A] connect $best_net
}

# Delay the SRAMs that come too early
# A tree level is about 30 ps, so an SRAM may land well ahead of its target.
# Each round puts one more buffer in front of those more than 15 ps early.
# The delay buffers are the smallest of the kind and stand a few rows apart,
# because in run match-11 the worst IR drop of the partition sat on stacked
# delay buffers beside an SRAM clock pin. Their nets are named apart from the
# buffers, or the parasitics reader takes the net's nodes for pins.
set delay_master [[ord::get_db] findMaster [regsub {x[0-9]+f?_} $::env(RAM_CLOCK_BUFFER) {x2_}]]
estimate_parasitics -placement
for { set round 1 } { $round <= 2 } { incr round } {
  set delayed 0
  foreach entry $rams {
    lassign $entry ram buffer candidates ram_target
    set arrival [get_property [ram_pin $ram] arrival_min_rise]
    if { $ram_target - $arrival <= 15.0 } {
      continue
    }
    delay_in_front $buffer $delay_master ram_clock_delay_${round}_$count [expr { 4 * $round }]
    incr count
    incr delayed
  }
  puts "SRAM clock: round $round delays $delayed SRAMs by one buffer"
  if { $delayed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Report the arrival at each SRAM
foreach entry $rams {
  lassign $entry ram buffer candidates ram_target
  set arrival [get_property [ram_pin $ram] arrival_min_rise]
  set ahead [expr { $ram_target + $offset - $arrival }]
  puts [format "SRAM clock: %s from %s, arrival %.1f ps at FF, %.1f ps ahead of its earliest write register" \
    [$ram getName] [[[$buffer findITerm A] getNet] getName] $arrival $ahead]
  if { $ahead < $offset - 15.0 || $ahead > $offset + 40.0 } {
    utl::warn FLW 941 [format "SRAM %s is %.1f ps ahead of its write registers, planned %.0f" [$ram getName] $ahead $offset]
  }
}

# Regroup the free-running registers
if { [env_var_exists_and_non_empty CLOCK_GROUP_SIZE] } {
  source $::env(FLOW_LIB)/clock_groups.tcl
}

# Keep the clock buffers off the SRAM edges
# The rails of a channel end at the SRAM edge, a few microns short of the
# first strap, and in run match-12 the worst IR drop of the partition, 1.05%,
# sat on clock buffers against that edge. A cell that drives a clock net
# within 2.5 um of an SRAM's side moves out to 3.5 um.
set near [expr { round(2.5 * $dbu) }]
set clear [expr { round(3.5 * $dbu) }]
set ram_boxes [lmap entry $::ram_clock_pins { [lindex $entry 0] getBBox }]
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  foreach ram_box $ram_boxes {
    if { [$box yMax] <= [$ram_box yMin] || [$box yMin] >= [$ram_box yMax] } {
      continue
    }
    set right_gap [expr { [$box xMin] - [$ram_box xMax] }]
    set left_gap [expr { [$ram_box xMin] - [$box xMax] }]
    if { $right_gap >= 0 && $right_gap < $near } {
      $inst setLocation [expr { [$ram_box xMax] + $clear }] $y
      incr moved
    } elseif { $left_gap >= 0 && $left_gap < $near } {
      $inst setLocation [expr { [$ram_box xMin] - $clear - [$box getDX] }] $y
      incr moved
    }
  }
}
puts "SRAM clock: $moved clock cells moved off the SRAM edges"
estimate_parasitics -placement

# Repair timing on the finished tree
source $::env(FLOW_LIB)/post_cts.tcl
