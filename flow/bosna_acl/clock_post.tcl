# Top clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a partition's mean clock arrival at the slow corner
# The partition's view step writes it beside the slow timing model. The
# model's own clock tree path gives the latest register instead, which in run
# top-8 put the top's registers 100 ps after the match partitions' mean.
proc view_latency { master_name } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file tail $file] != "${master_name}_slow.lib" } {
      continue
    }
    set latency_file [file rootname $file].latency
    if { ![file exists $latency_file] } {
      utl::error FLW 972 "No mean clock arrival for $master_name in $latency_file"
    }
    set channel [open $latency_file]
    set latency [string trim [read $channel]]
    close $channel
    return $latency
  }
  utl::error FLW 971 "No slow view of $master_name"
}

# Add a buffer and its output net
# The net must not take the buffer's name, or the parasitics reader takes the
# net's nodes for pins of the buffer and drops them.
proc add_buffer { name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

proc arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Split the leaf nets whose far registers see a slow clock edge
# The tree builder gives a leaf up to 15 registers, and where they spread over
# 50 um or more the far pins came to 85 ps of slew at the typical corner,
# against 60 ps at sign-off. Such a leaf gets a twin fed from the same net,
# which takes the registers beyond the median along the longer side, so that
# both halves keep the same number of buffers from the root. A buffer with
# fewer than four registers moves to their centre instead, since in run top-9
# a tree buffer stood 86 um from its three bridge registers, with 73.4 ps of
# clock slew at the typical corner.
set split 0
for { set round 1 } { $round <= 3 } { incr round } {
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [get_property $pin slew_max_rise] > 45.0 && $net ni $slow_nets } {
      lappend slow_nets $net
    }
  }
  set round_split 0
  foreach net $slow_nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if { [llength $sinks] < 4 } {
      set leaf [$driver getInst]
      set x [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]) }]
      lassign [$leaf getLocation] leaf_x leaf_y
      if { abs($x - $leaf_x) + abs($y - $leaf_y) > 20 * [$block getDbUnitsPerMicron] } {
        $leaf setLocation $x $y
        incr round_split
      }
      continue
    }
    set box [$net getTermBBox]
    set axis [expr { [$box dx] >= [$box dy] ? 1 : 2 }]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr { [llength $sinks] / 2 }] end]
    set leaf [$driver getInst]
    set far_x [expr { round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / [llength $far]) }]
    set far_y [expr { round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far]) }]
    set twin [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_twin$round"]
    $twin setLocation $far_x $far_y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_twin$round"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr round_split
  }
  if { $round_split == 0 } {
    break
  }
  incr split $round_split
  estimate_parasitics -placement
}
puts "Clock: $split leaf buffers split or moved for slew"

# Find the clock net, the encoder and the match columns
set clock_net ""
set match_pins {}
set renc ""
foreach entry $::partition_clock_pins {
  lassign $entry inst net
  set clock_net $net
  if { [[$inst getMaster] getName] == "acl_renc" } {
    set renc $inst
  } else {
    lappend match_pins [$inst findITerm clk]
  }
}
if { $renc == "" || [llength $match_pins] != 4 } {
  utl::error FLW 972 "Expected the encoder and four match partitions off the tree"
}
set columns [dict create]
foreach pin $match_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
if { [dict size $columns] != 2 } {
  utl::error FLW 973 "Expected the match clock pins in two columns"
}

# Lay out the trunk from the port round the north of the encoder to the channel
# The trunk leaves the port eastwards, climbs past the encoder, comes down at
# the channel mouth and runs along the channel to the middle of the two match
# columns, where it splits to one leaf buffer in each column. Both pins of a
# column lie 5.4 um either side of its leaf.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr { double([$port_box xMax]) / $dbu }]
set port_y [expr { double([$port_box yCenter]) / $dbu }]
set renc_box [$renc getBBox]
set column_x [lsort -real [lmap x [dict keys $columns] { expr { double($x) / $dbu } }]]
set channel_y 0.0
foreach pin $match_pins {
  lassign [$pin getAvgXY] found x y
  set channel_y [expr { $channel_y + double($y) / $dbu / 4 }]
}
set west_match_x [tcl::mathfunc::min {*}[lmap pin $match_pins { expr { double([[[$pin getInst] getBBox] xMin]) / $dbu } }]]
set mouth_x [expr { (double([$renc_box xMax]) / $dbu + $west_match_x) / 2 }]
set climb_x [expr { ($port_x + double([$renc_box xMin]) / $dbu) / 2 }]
set detour_y [expr { double([$renc_box yMax]) / $dbu + 2.0 }]
set branch_x [expr { ([lindex $column_x 0] + [lindex $column_x 1]) / 2 }]
set route [list $port_x $port_y $climb_x $port_y $climb_x $detour_y \
  $mouth_x $detour_y $mouth_x $channel_y $branch_x $channel_y]

# Stand a buffer on the route every 100 um, and one at the split
# The trunk costs about 0.6 ps/um at SS either way, and 70 um spacing brought
# the match pins 30 ps later than 100 um.
set spacing 100.0
set stations [list [list $port_x $port_y]]
set travelled 0.0
for { set index 0 } { $index + 3 < [llength $route] } { incr index 2 } {
  lassign [lrange $route $index [expr { $index + 3 }]] x0 y0 x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set position [expr { $spacing - $travelled }]
  while { $position < $length } {
    set fraction [expr { $position / $length }]
    lappend stations [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
    set position [expr { $position + $spacing }]
  }
  set travelled [expr { $length - ($position - $spacing) }]
}
lappend stations [list $branch_x $channel_y]

# Build the trunk, each buffer driving the next
set trunk {}
foreach station $stations {
  lassign $station x y
  set buffer [add_buffer partition_clock_trunk_[llength $trunk] $x $y]
  if { [llength $trunk] == 0 } {
    [$buffer findITerm A] connect $clock_net
  } else {
    [$buffer findITerm A] connect [output_net [lindex $trunk end]]
  }
  lappend trunk $buffer
}

# Hang each match column on a leaf buffer from the split
set column_index 0
foreach x $column_x {
  set leaf [add_buffer partition_clock_leaf_$column_index $x $channel_y]
  [$leaf findITerm A] connect [output_net [lindex $trunk end]]
  foreach key [dict keys $columns] {
    if { abs(double($key) / $dbu - $x) < 1e-6 } {
      foreach pin [dict get $columns $key] {
        $pin connect [output_net $leaf]
      }
    }
  }
  incr column_index
}

puts [format "Partition clock: trunk of %d buffers over %d stations, split at %.1f um" \
  [llength $trunk] [llength $stations] $branch_x]

# Move the register tree behind a delay chain fed from the trunk
# The chain starts at the trunk buffer nearest the tree's first cells, so that
# the clock paths to the top's registers and to the partitions have that much
# in common, which path pessimism removal credits back.
set tree_loads {}
set tree_x 0.0
set tree_y 0.0
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ni $trunk } {
    lassign [$iterm getAvgXY] found x y
    set tree_x [expr { $tree_x + double($x) / $dbu }]
    set tree_y [expr { $tree_y + double($y) / $dbu }]
    lappend tree_loads $iterm
  }
}
set tree_x [expr { $tree_x / [llength $tree_loads] }]
set tree_y [expr { $tree_y / [llength $tree_loads] }]
set tap [lindex $trunk 0]
set tap_distance 1e9
foreach buffer [lrange $trunk 0 end-1] {
  lassign [$buffer getLocation] x y
  set distance [expr { abs(double($x) / $dbu - $tree_x) + abs(double($y) / $dbu - $tree_y) }]
  if { $distance < $tap_distance } {
    set tap $buffer
    set tap_distance $distance
  }
}
lassign [$tap getLocation] tap_x tap_y
set register_chain [list [add_buffer register_clock_delay_0 \
  [expr { double($tap_x) / $dbu }] [expr { double($tap_y) / $dbu }]]]
[[lindex $register_chain 0] findITerm A] connect [output_net $tap]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect [output_net [lindex $register_chain 0]]
}
estimate_parasitics -placement

# Aim the registers at the match partitions' mean arrival
set match_latency [view_latency acl_match]
set renc_latency [view_latency acl_renc]
set target 0.0
foreach pin $match_pins {
  set target [expr { max($target, [arrival $pin] + $match_latency) }]
}
puts [format "Partition clock: match pins %s ps at SS, latency inside %.1f ps, target %.1f ps" \
  [join [lmap pin $match_pins { format %.1f [arrival $pin] }] " "] $match_latency $target]

proc register_mean { } {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_memory] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Lengthen a chain by one buffer at its far end
proc lengthen { chain_name prefix } {
  upvar $chain_name chain
  set last [lindex $chain end]
  lassign [$last getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [add_buffer $prefix[llength $chain] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set last_net [output_net $last]
  foreach iterm [$last_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
  }
  [$buffer findITerm A] connect $last_net
  lappend chain $buffer
}

# Delay the register tree until it meets the target
# A buffer is added while the arrival is more than half a buffer short.
for { set round 0 } { $round < 40 && $target - [register_mean] >= 12.0 } { incr round } {
  lengthen register_chain register_clock_delay_
  estimate_parasitics -placement
}
puts [format "Partition clock: registers behind %d buffers, mean %.1f ps at SS" \
  [llength $register_chain] [register_mean]]

# Feed the encoder from the end of the register chain, then delay it
# The encoder then shares the registers' clock path as far as the chain goes.
# It is delayed to the registers' mean rather than to the match target,
# because its request inputs count their budget from that mean, and its key
# outputs have slack to spare towards the match partitions. The chain aims
# the encoder's mean 53 ps later than the registers' mean. In run top-5 the
# extracted encoder pin came 54 ps earlier against the mean than this
# estimate had it, and the request path from the west pins to the encoder
# took 104 ps at the top, against the 40 ps that the encoder's budget leaves
# it. Run top-8 aimed its latest register 70 ps late, which put its mean
# 76 ps late on the extracted wires at SS, and the request paths then met
# setup by 16.6 ps and missed hold by 11.6 ps. Their window is narrower than
# the corners' spread, so the aim stays where it was, restated on the mean.
set renc_target [expr { [register_mean] + 53.0 }]
set renc_pin [$renc findITerm clk]
lassign [$renc_pin getAvgXY] found renc_pin_x renc_pin_y
set renc_chain [list [add_buffer partition_clock_renc_0 \
  [expr { double($renc_pin_x) / $dbu - 3.0 }] [expr { double($renc_pin_y) / $dbu }]]]
[[lindex $renc_chain 0] findITerm A] connect [output_net [lindex $register_chain end]]
$renc_pin connect [output_net [lindex $renc_chain 0]]
estimate_parasitics -placement
for { set round 0 } { $round < 40 && $renc_target - $renc_latency - [arrival $renc_pin] >= 12.0 } { incr round } {
  lengthen renc_chain partition_clock_renc_
  estimate_parasitics -placement
}
puts [format "Partition clock: encoder behind %d buffers, pin %.1f ps and %.1f ps inside at SS" \
  [llength $renc_chain] [arrival $renc_pin] [expr { [arrival $renc_pin] + $renc_latency }]]

# Hang the action SRAM on the tree and repair timing
source $::env(FLOW_LIB)/ram_clock_post.tcl
