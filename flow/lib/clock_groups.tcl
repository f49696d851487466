# Register groups on the clock tree

# Regroup the free-running registers under local buffers
# The tree builder gives the registers outside the clock gates an H-tree of
# their own, without sink clustering below 200 sinks. Its branch points fall
# on the SRAMs and move to their edges, so in run match-12 a leaf stood in the
# middle strip 85 um from its 15 registers at the south pins, with 126 ps of
# clock slew. The registers are regrouped here by place, each group under a
# buffer at its centre, fed from the nearby tree net that brings it closest
# to the gated registers' mean arrival. Groups still early get delay buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]
set group_size $::env(CLOCK_GROUP_SIZE)
set group_span [expr { $::env(CLOCK_GROUP_DIAMETER) * $dbu }]
set reach [expr { $::env(CLOCK_GROUP_REACH) * $dbu }]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walk the tree
proc output_net { inst } {
  set output [$inst getFirstOutput]
  if { $output == "NULL" } {
    return "NULL"
  }
  return [$output getNet]
}

proc register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [$inst findITerm CLK] != "NULL" } {
      lappend pins [get_pins "[$inst getName]/CLK"]
    } else {
      set next [output_net $inst]
      if { $next != "NULL" } {
        lappend pins {*}[register_pins $next]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc net_arrival_max { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0.0
  }
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

# List the tree nets above the clock gates
proc upper_nets { block } {
  set nets {}
  set pending [list [[$block findBTerm $::env(RAM_CLOCK)] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [$inst findITerm CLK] != "NULL" || [$inst isBlock]
           || [string match ICG* [[$inst getMaster] getName]] || [string match clock_group_* [$inst getName]]
           || [string match ram_clock_* [$inst getName]] } {
        continue
      }
      set next [output_net $inst]
      if { $next != "NULL" && $next ni $nets && $next ni $pending } {
        lappend pending $next
      }
    }
  }
  return $nets
}

# Collect the registers of the tree builder's register tree
set register_root [$block findInst clkbuf_regs_0_$::env(RAM_CLOCK)]
if { $register_root == "NULL" } {
  utl::error FLW 943 "No root buffer clkbuf_regs_0_$::env(RAM_CLOCK) of a free-running register tree"
}
set free_pins [register_pins [output_net $register_root]]
set gated {}
foreach pin [all_registers -clock_pins] {
  if { ![get_property [get_cells -of_objects $pin] is_memory] && $pin ni $free_pins } {
    lappend gated $pin
  }
}
set target [mean_arrival $gated]
puts [format "Clock groups: %d free-running registers at %.1f ps, gated registers' mean %.1f ps" \
  [llength $free_pins] [mean_arrival $free_pins] $target]

# Start with one group for each register
set groups {}
foreach pin $free_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  lappend groups [list [list $iterm] $x $y $x $y]
}

# Merge the two nearest groups while the result stays small
proc merged_group { first second } {
  lassign $first first_pins first_x_min first_y_min first_x_max first_y_max
  lassign $second second_pins second_x_min second_y_min second_x_max second_y_max
  return [list [concat $first_pins $second_pins] \
    [expr { min($first_x_min, $second_x_min) }] [expr { min($first_y_min, $second_y_min) }] \
    [expr { max($first_x_max, $second_x_max) }] [expr { max($first_y_max, $second_y_max) }]]
}
while { 1 } {
  set best {}
  set best_span 0
  set count [llength $groups]
  for { set i 0 } { $i < $count } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      set group [merged_group [lindex $groups $i] [lindex $groups $j]]
      lassign $group pins x_min y_min x_max y_max
      set span [expr { ($x_max - $x_min) + ($y_max - $y_min) }]
      if { [llength $pins] > $group_size || $span > $group_span } {
        continue
      }
      if { $best == {} || $span < $best_span } {
        set best [list $i $j $group]
        set best_span $span
      }
    }
  }
  if { $best == {} } {
    break
  }
  lassign $best i j group
  set groups [lreplace $groups $j $j]
  set groups [lreplace $groups $i $i $group]
}

# Join each lone register to the nearest group
# A register alone under its own buffer found no tree net early enough within
# reach in a trial on the placement of run match-12, and came 55 ps late.
set lone {}
set kept {}
foreach group $groups {
  if { [llength [lindex $group 0]] < 2 } {
    lappend lone $group
  } else {
    lappend kept $group
  }
}
foreach single $lone {
  lassign $single pins x y
  set nearest -1
  set nearest_distance 0
  for { set i 0 } { $i < [llength $kept] } { incr i } {
    lassign [lindex $kept $i] group_pins x_min y_min x_max y_max
    set distance [expr { abs($x - ($x_min + $x_max) / 2) + abs($y - ($y_min + $y_max) / 2) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest $i
      set nearest_distance $distance
    }
  }
  puts [format "Clock groups: lone register joins a group %.1f um away" [expr { $nearest_distance / double($dbu) }]]
  set kept [lreplace $kept $nearest $nearest [merged_group [lindex $kept $nearest] $single]]
}
set groups $kept

# Stand a buffer at the centre of each group
set group_insts {}
set count 0
foreach group $groups {
  lassign $group pins x_min y_min x_max y_max
  set x [expr { min(max(($x_min + $x_max) / 2, [$core xMin]), [$core xMax] - [$group_master getWidth]) }]
  set y [expr { min(max(($y_min + $y_max) / 2, [$core yMin]), [$core yMax] - [$group_master getHeight]) }]
  set buffer [odb::dbInst_create $block $group_master clock_group_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block clock_group_${count}_net]
  $group_net setSigType CLOCK
  set source [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $group_net
  }
  [$buffer findITerm Y] connect $group_net
  [$buffer findITerm A] connect $source
  lappend group_insts $buffer
  puts [format "Clock groups: clock_group_%d takes %d registers over %.1f x %.1f um at (%.1f, %.1f)" \
    $count [llength $pins] [expr { ($x_max - $x_min) / double($dbu) }] [expr { ($y_max - $y_min) / double($dbu) }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  incr count
}
estimate_parasitics -placement

# Move each group to the best nearby tree net
# The first pass predicts from the old leaf net. The wire to the new net
# changes the delay by up to 50 ps, so the second pass tries the three best
# nets again within a wider reach and keeps the one measured closest.
proc distance_to_net { net x y } {
  set box [$net getTermBBox]
  return [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax]) }]
}
proc ranked_nets { inst candidates reach target } {
  set pins [register_pins [output_net $inst]]
  set base [expr { [mean_arrival $pins] - [net_arrival_max [[$inst findITerm A] getNet]] }]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach net $candidates {
    if { [$net getFirstOutput] == "NULL" || [distance_to_net $net $x $y] > $reach } {
      continue
    }
    lappend ranked [list $net [expr { abs($base + [net_arrival_max $net] - $target) }]]
  }
  return [lsort -real -index 1 $ranked]
}
set candidates [upper_nets $block]
foreach inst $group_insts {
  set best [lindex [ranked_nets $inst $candidates $reach $target] 0 0]
  if { $best != "" } {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $best
  }
}
estimate_parasitics -placement
set wide_reach [expr { $::env(CLOCK_GROUP_WIDE_REACH) * $dbu }]
foreach inst $group_insts {
  set input [$inst findITerm A]
  set pins [register_pins [output_net $inst]]
  set best [$input getNet]
  set best_error [expr { abs([mean_arrival $pins] - $target) }]
  if { $best_error < 10.0 } {
    continue
  }
  foreach entry [lrange [ranked_nets $inst $candidates $wide_reach $target] 0 2] {
    set net [lindex $entry 0]
    if { $net == [$input getNet] } {
      continue
    }
    set previous [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr { abs([mean_arrival $pins] - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best != [$input getNet] } {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
}

# Delay the groups that stay early
set count 0
for { set round 1 } { $round <= 3 } { incr round } {
  set delayed 0
  foreach inst $group_insts {
    if { [mean_arrival [register_pins [output_net $inst]]] > $target - 12.0 } {
      continue
    }
    delay_in_front $inst $delay_master clock_group_delay_$count [expr { 2 * $round }]
    incr count
    incr delayed
  }
  puts "Clock groups: round $round delays $delayed groups by one buffer"
  if { $delayed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Delay the gated leaves that come early
# The tree builder balances each clock gate's subtree as a whole, and the
# key registers' leaves at the south pins came 48 ps ahead of the mean in run
# match-12. Each leaf whose registers are more than 35 ps early gets a delay
# buffer in front, below its clock gate. Measured before the SRAMs were hung,
# 126 leaves passed for early, so the step stops when more than 12 do.
set count 0
set early_leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [output_net $inst]
  if { $net == "NULL" } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if { [$iterm isInputSignal] && [$sink findITerm CLK] != "NULL"
         && ![string match ICG* [[$sink getMaster] getName]] } {
      lappend pins [get_pins "[$sink getName]/CLK"]
    }
  }
  if { [llength $pins] > 0 && [mean_arrival $pins] < $target - 35.0 } {
    lappend early_leaves $inst
  }
}
if { [llength $early_leaves] > 12 } {
  utl::warn FLW 942 "[llength $early_leaves] leaves more than 35 ps early, none delayed"
  set early_leaves {}
}
foreach inst $early_leaves {
  delay_in_front $inst $delay_master clock_leaf_delay_$count 2
  incr count
}
puts "Clock groups: [llength $early_leaves] early leaves delayed by one buffer"
estimate_parasitics -placement

# Remove the tree buffers left without loads
# The old leaves of the register tree drive nothing once their registers
# have moved to the groups.
set removed 0
while { 1 } {
  set idle {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [output_net $inst]
    if { $net == "NULL" || [llength [$net getITerms]] == 1 } {
      lappend idle $inst
    }
  }
  if { [llength $idle] == 0 } {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Clock groups: $removed idle tree buffers removed"
estimate_parasitics -placement

# Report each group
foreach inst $group_insts {
  set pins [register_pins [output_net $inst]]
  set worst_slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
  puts [format "Clock groups: %s from %s, registers at %.1f ps, %+.1f ps from the gated mean, slew %.1f ps" \
    [$inst getName] [[[$inst findITerm A] getNet] getName] [mean_arrival $pins] \
    [expr { [mean_arrival $pins] - $target }] $worst_slew]
}
