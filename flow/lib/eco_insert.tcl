# Rule-valid mask insertion

set_thread_count 4
read_db $::env(ECO_FROZEN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "ECO: frozen database $::env(ECO_FROZEN_ODB), [llength [$block getInsts]] instances"

# Translate an escaped netlist name into the database's form
proc db_name { name } {
  if { [string index $name 0] == "\\" } {
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_input { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "SI"
    && [string match SDF* [[[$iterm getInst] getMaster] getName]] }]
}

proc distance_to_reserve { inst } {
  global reserve_x reserve_y
  set box [$inst getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $reserve_x) + abs(([$box yMin] + [$box yMax]) / 2 - $reserve_y) }]
}

# Find the copy of a signal nearest the reserve
# A signal reaches its loads through repair and hold buffers. The copy taken
# is the net, at or behind those buffers, whose nearest logic load is
# closest to the reserve. Scan inputs do not count as loads.
proc nearest_copy { source } {
  set best ""
  set best_distance 0
  set pending [list $source]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set next [[$inst getFirstOutput] getNet]
        if { $next != "NULL" && ![dict exists $seen [$next getName]] } {
          lappend pending $next
        }
        continue
      }
      if { [is_scan_input $iterm] } {
        continue
      }
      set distance [distance_to_reserve $inst]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 970 "Net [$source getName] reaches no logic load"
  }
  return $best
}

# Find the scan inputs and count the logic loads behind a buffer
proc buffer_loads { buffer } {
  set reached [dict create scan {} logic 0]
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_scan_input $iterm] } {
      dict lappend reached scan $iterm
    } elseif { [is_buffer [$iterm getInst]] } {
      set behind [buffer_loads [$iterm getInst]]
      dict lappend reached scan {*}[dict get $behind scan]
      dict incr reached logic [dict get $behind logic]
    } else {
      dict incr reached logic
    }
  }
  return $reached
}

# Remove the buffers that a net no longer needs
# A buffer whose output net has no load left is removed with that net, and
# so on up the chain of buffers that fed it.
proc remove_unloaded_buffers { net } {
  set removed 0
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" || ![is_buffer $driver] } {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port { net } {
  global clock_ports
  set name [$net getName]
  if { [info exists clock_ports($name)] } {
    return $clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      utl::error FLW 971 "Clock net $name is driven by [$inst getName]"
    }
  }
  set clock_ports($name) $port
  return $port
}

# Tell whether a clock net lies below a clock gate
proc is_gated { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  return [is_gated [[$inst findITerm A] getNet]]
}

# Find the next flop of a chain, or its scan output, behind a net
proc scan_next { net out_bterm } {
  set flops {}
  set ends 0
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$out_bterm getNet] == $net } {
      incr ends
    }
    foreach iterm [$net getITerms] {
      if { [is_scan_input $iterm] } {
        lappend flops [$iterm getInst]
      } elseif { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  if { [llength $flops] + $ends != 1 } {
    utl::error FLW 972 "Chain [$out_bterm getName] branches or breaks at net [$net getName]"
  }
  return [expr { $ends ? "" : [lindex $flops 0] }]
}

# List the flops of a chain from its scan input port
proc walk_chain { port } {
  global block
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  set flops {}
  while { [set flop [scan_next $net $out_bterm]] != "" } {
    lappend flops $flop
    if { [llength $flops] > 10000 } {
      utl::error FLW 973 "Chain $port loops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

source $::env(FLOW_LIB)/net_changes.tcl

# Find the reserved area from its placement blockages
set blockages [$block getBlockages]
if { [llength $blockages] == 0 } {
  utl::error FLW 974 "No placement blockage marks the reserved area"
}
set reserved 0
foreach blockage $blockages {
  set box [$blockage getBBox]
  lappend lefts [$box xMin]
  lappend bottoms [$box yMin]
  lappend rights [$box xMax]
  lappend tops [$box yMax]
  set reserved [expr { $reserved + double([$box getDX]) * [$box getDY] }]
}
set dbu [$block getDbUnitsPerMicron]
set reserve [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$bottoms] \
  [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$tops]]
lassign $reserve reserve_left reserve_bottom reserve_right reserve_top
set reserve_x [expr { ($reserve_left + $reserve_right) / 2 }]
set reserve_y [expr { ($reserve_bottom + $reserve_top) / 2 }]
puts [format "ECO: reserved area %.1f um2 in %d blockages, (%.3f %.3f) to (%.3f %.3f)" \
  [expr { $reserved / $dbu / $dbu }] [llength $blockages] \
  {*}[lmap value $reserve { expr { double($value) / $dbu } }]]

# Note every net's pins and every frozen instance before the change
set signatures [net_signatures $block]
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] 1
}

# Read the new netlist
set cells [dict create]
set name ""
set channel [open $::env(ECO_NETLIST)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^  (\S+) (\S+) +\($} $line -> master cell] } {
    set name [db_name $cell]
    dict set cells $name master $master
  } elseif { $name != "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net] } {
    dict set cells $name pins $pin [string trim $net]
  } elseif { $line == "  );" } {
    set name ""
  }
}
close $channel
puts "ECO: [dict size $cells] cells in $::env(ECO_NETLIST)"

# Map every netlist net to the cell that drives it
set outputs [dict create]
set drivers [dict create]
dict for {name cell} $cells {
  set master_name [dict get $cell master]
  if { ![dict exists $outputs $master_name] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 975 "No master $master_name for $name"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] == "OUTPUT" } {
        lappend pins [$mterm getName]
      }
    }
    dict set outputs $master_name $pins
  }
  dict for {pin net} [dict get $cell pins] {
    if { $pin in [dict get $outputs $master_name] } {
      dict set drivers $net $name
    }
  }
}

# Collect the mask's registers and clock gates
set seeds [dict keys [dict filter $cells key u_valid.*]]
set valid_flops [dict create]
set gates {}
foreach name $seeds {
  set master_name [dict get $cells $name master]
  if { [regexp {^u_valid\.g_group\\\[(\d+)\\\]\.valid_q\\\[(\d+)\\\]} $name -> group column]
       && [string match DFF* $master_name] } {
    dict set valid_flops [expr { 16 * $group + $column }] $name
  } elseif { [string match ICG* $master_name] } {
    lappend gates $name
  } else {
    utl::error FLW 976 "Unexpected cell $name ($master_name) in u_valid"
  }
}
if { [dict size $valid_flops] != 256 || [llength $gates] != 16 } {
  utl::error FLW 976 "u_valid holds [dict size $valid_flops] mask flops and [llength $gates] clock gates, not 256 and 16"
}

# Collect the logic in front of the mask's registers and clock gates
# The walk stops at flops and ports. Gates that the new netlist shares with
# frozen logic are copied, so the frozen cells stay as they are.
set cone [dict create]
set boundary [dict create]
set pending {}
foreach name $seeds {
  dict for {pin net} [dict get $cells $name pins] {
    if { $pin in {D ENA} } {
      lappend pending $net
    }
  }
}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { ![dict exists $drivers $net] } {
    dict set boundary $net port
    continue
  }
  set name [dict get $drivers $net]
  set master_name [dict get $cells $name master]
  if { $name in $seeds || [dict exists $cone $name] } {
    continue
  }
  if { [regexp {^(DFF|SDF|ICG)} $master_name] } {
    dict set boundary $net $name
    continue
  }
  if { [regexp {^TIE} $master_name] } {
    utl::error FLW 977 "Constant $net from $name reaches the mask"
  }
  dict set cone $name 1
  dict for {pin input} [dict get $cells $name pins] {
    if { $pin ni [dict get $outputs $master_name] } {
      lappend pending $input
    }
  }
}
set kinds [dict create]
foreach name [dict keys $cone] {
  dict incr kinds [dict get $cells $name master]
}
puts "ECO: [dict size $cone] gates in front of the mask: $kinds"

# Find the frozen copy of each boundary signal
# The clock gates hang on the free-running register leaf nearest the
# reserve, whose arrival the frozen flow set near the registers' mean. The
# frozen clock gates' own leaf comes about 170 ps earlier, and there the
# gates' enables, which come from the update ports at the south pins, missed
# by 183 ps after repair on placement estimates.
set best ""
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { [is_gated $net] } {
    continue
  }
  set distance [distance_to_reserve $inst]
  if { $best == "" || $distance < $best_distance } {
    set best $inst
    set best_distance $distance
  }
}
set clock_net [[$best findITerm CLK] getNet]
set scan_net [nearest_copy [[$block findBTerm scan_en] getNet]]
puts [format "ECO: clock gates on %s, which clocks %s %.1f um from the reserve" \
  [$clock_net getName] [$best getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
puts "ECO: scan enable from [$scan_net getName]"

# Inputs are taken at the port itself, ahead of the hold buffers that the
# frozen flow put at the pins for the update engine. The mask lies far from
# the pins and needs the whole of the port's budget, and its long wire keeps
# the hold margin.
set frozen_nets [dict create clk $clock_net scan_en $scan_net]
dict for {net source} $boundary {
  if { $source == "port" } {
    set bterm [$block findBTerm $net]
    if { $bterm == "NULL" } {
      utl::error FLW 978 "No port $net in the frozen database"
    }
    set copy [$bterm getNet]
  } else {
    set flop [$block findInst $source]
    if { $flop == "NULL" } {
      utl::error FLW 978 "No register $source in the frozen database"
    }
    set copy [nearest_copy [[$flop findITerm QN] getNet]]
  }
  dict set frozen_nets $net $copy
  puts "ECO: $net from [expr { $source == "port" ? "port" : [regsub {\$.*} $source {}] }] taken from net [$copy getName]"
}

# Create the mask's cells
# Plain flops become the scan flop of the same drive, as in the frozen flow.
set new_insts [dict create]
foreach name [concat $seeds [dict keys $cone]] {
  set master_name [dict get $cells $name master]
  regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} master_name
  set inst_name [expr { [string match u_valid.* $name] ? $name : "u_valid.$name" }]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 979 "Cannot create $inst_name"
  }
  dict set new_insts $name $inst
}

# Connect them, inside the mask and to the frozen nets
set new_nets [dict create]
dict for {name inst} $new_insts {
  dict for {pin net} [dict get $cells $name pins] {
    if { [dict exists $frozen_nets $net] } {
      set target [dict get $frozen_nets $net]
    } elseif { [dict exists $new_nets $net] } {
      set target [dict get $new_nets $net]
    } elseif { [dict exists $drivers $net] && [dict exists $new_insts [dict get $drivers $net]] } {
      set net_name [db_name $net]
      if { ![string match u_valid.* $net_name] } {
        set net_name "u_valid.$net_name"
      }
      set target [odb::dbNet_create $block $net_name]
      if { $target == "NULL" } {
        utl::error FLW 979 "Cannot create net $net_name"
      }
      dict set new_nets $net $target
    } else {
      utl::error FLW 980 "Net $net at $name/$pin has no source"
    }
    [$inst findITerm $pin] connect $target
  }
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] connect $scan_net
  }
}
puts "ECO: [dict size $new_insts] cells and [dict size $new_nets] nets of the mask created"

# Buffer each clock gate's output, as the frozen tree does below its gates
# An ICGx1 driving its sixteen flops directly gave 156 ps of clock slew on
# placement estimates, and clocked them 70 ps ahead of the registers' mean.
set clock_buffer [$db findMaster $::env(CLOCK_GROUP_BUFFER)]
foreach name $gates {
  set gate [dict get $new_insts $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer_name [regsub {u_gate\.u_icg$} $name clock_buffer]
  set buffer [odb::dbInst_create $block $clock_buffer $buffer_name]
  set buffered_net [odb::dbNet_create $block "${buffer_name}_net"]
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] != $gate } {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $buffered_net
  $gated_net setSigType CLOCK
  $buffered_net setSigType CLOCK
  dict set new_insts $buffer_name $buffer
}
puts "ECO: [llength $gates] clock gates buffered with $::env(CLOCK_GROUP_BUFFER)"

# Mask the match vector ahead of the encoder
# The match registers drive the encoder from QN, and the mask flops have QN
# only, so an OR of the two inverted bits gives the inverted masked bit. The
# encoder's loads move to it, and the scan path stays on the match register.
set mask_master [$db findMaster OR2x2_ASAP7_75t_L]
set moved 0
set chains_moved 0
set buffers_removed 0
set mask_gates [dict create]
for { set bit 0 } { $bit < 256 } { incr bit } {
  set match_flop [$block findInst [db_name "\\match_q\[$bit\]\$_DFF_P_"]]
  if { $match_flop == "NULL" } {
    utl::error FLW 981 "No match register match_q\[$bit\]"
  }
  set match_net [[$match_flop findITerm QN] getNet]
  set valid_flop [dict get $new_insts [dict get $valid_flops $bit]]
  set group [expr { $bit / 16 }]
  set column [expr { $bit % 16 }]
  set gate [odb::dbInst_create $block $mask_master "u_valid.g_group\\\[$group\\\].mask\\\[$column\\\]"]
  set masked [odb::dbNet_create $block "u_valid.masked_match\\\[$bit\\\]"]
  dict set new_insts mask_$bit $gate
  dict set mask_gates mask_$bit $match_flop
  foreach iterm [$match_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [is_scan_input $iterm] } {
      continue
    }
    if { [is_buffer $inst] } {
      set reached [buffer_loads $inst]
      if { [dict get $reached logic] == 0 } {
        continue
      }
      # Move a chain behind a repair buffer back onto the match register
      # A slew buffer can feed the encoder and, directly or through more
      # buffers, the next scan input (run match-20). The scan input then takes
      # the register's own net, so that the chain never passes through the mask.
      foreach load [dict get $reached scan] {
        set old_net [$load getNet]
        $load disconnect
        $load connect $match_net
        incr chains_moved
        incr buffers_removed [remove_unloaded_buffers $old_net]
      }
    }
    $iterm disconnect
    $iterm connect $masked
    incr moved
  }
  [$gate findITerm A] connect $match_net
  [$gate findITerm B] connect [[$valid_flop findITerm QN] getNet]
  [$gate findITerm Y] connect $masked
}
puts "ECO: 256 mask gates, $moved encoder inputs moved to the masked bits, $chains_moved scan inputs moved back to the match registers, $buffers_removed buffers left without loads removed"
global_connect

# Clear the reserve and the filler cells
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set before [llength [$block getInsts]]
remove_fillers
puts "ECO: [llength $blockages] blockages and [expr { $before - [llength [$block getInsts]] }] filler cells removed"

# Start each new cell at the mean of its neighbours
# Nets of more than 24 pins (clock, scan enable, reset) pull everything to
# one place, so they are left out. The mask's flops, decode and clock gates
# start inside the reserve. Each of the 256 mask gates starts at the mean of
# its frozen neighbours, the match register and the encoder inputs it
# drives, on the free sites there: held inside the reserve, whose bottom
# edge is the side nearest the encoder, all 256 were packed into its lowest
# 5 um, and the match vector crossed that edge twice, up to the gates and
# down to the encoder (5,079 global-route overflow on the database of run
# match-20).
set places [dict create]
for { set pass 0 } { $pass < 4 } { incr pass } {
  dict for {name inst} $new_insts {
    set is_mask_gate [dict exists $mask_gates $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $frozen [$neighbour getName]] } {
          set box [$neighbour getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        } elseif { !$is_mask_gate && [dict exists $places [$neighbour getName]] } {
          lassign [dict get $places [$neighbour getName]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      set x $reserve_x
      set y $reserve_y
    } else {
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    }
    set master [$inst getMaster]
    if { !$is_mask_gate } {
      set x [expr { min(max($x, $reserve_left + [$master getWidth]), $reserve_right - [$master getWidth]) }]
      set y [expr { min(max($y, $reserve_bottom + [$master getHeight]), $reserve_top - [$master getHeight]) }]
    }
    dict set places [$inst getName] [list $x $y]
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells, those of the reserve inside it, with every frozen
# cell held
set region [odb::dbRegion_create $block eco_reserve]
odb::dbBox_create $region {*}$reserve
set group [odb::dbGroup_create $region eco_reserve]
dict for {name inst} $new_insts {
  if { ![dict exists $mask_gates $name] } {
    $group addInst $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] frozen cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
check_placement -verbose
set outside 0
set inside 0
set farthest 0
dict for {name inst} $new_insts {
  set box [$inst getBBox]
  if { [dict exists $mask_gates $name] } {
    # Measure from the mask gate's centre to its match register's
    set match_box [[dict get $mask_gates $name] getBBox]
    set distance [expr { abs([$box xMin] + [$box xMax] - [$match_box xMin] - [$match_box xMax]) / 2
                         + abs([$box yMin] + [$box yMax] - [$match_box yMin] - [$match_box yMax]) / 2 }]
    set farthest [expr { max($farthest, $distance) }]
    continue
  }
  incr inside
  if { [$box xMin] < $reserve_left || [$box xMax] > $reserve_right
       || [$box yMin] < $reserve_bottom || [$box yMax] > $reserve_top } {
    incr outside
  }
}
if { $outside > 0 } {
  utl::error FLW 983 "$outside new cells lie outside the reserve"
}
puts "ECO: $inside new cells placed in the reserve"
puts [format "ECO: 256 mask gates placed on free sites between their match registers and the encoder inputs they drive, at most %.1f um from the register" \
  [expr { double($farthest) / $dbu }]]

# Stitch the mask flops into the chains that pass nearest the reserve
# A chain holds at most 700 flops. The new flops go in as segments, one
# clock gate's flops after another, each segment between the two chain
# flops nearest the reserve.
set chains [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] } {
    dict set chains $port [walk_chain $port]
  }
}
set ranked {}
dict for {port flops} $chains {
  set nearest ""
  foreach flop $flops {
    set distance [distance_to_reserve $flop]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  lappend ranked [list $port $nearest $nearest_distance [expr { 700 - [llength $flops] }]]
}
set ranked [lsort -real -index 2 $ranked]
set count [dict size $valid_flops]
set room 0
set used {}
foreach entry $ranked {
  lappend used $entry
  incr room [lindex $entry 3]
  if { $room >= $count } {
    break
  }
}
if { $room < $count } {
  utl::error FLW 984 "The chains have room for $room more flops, not $count"
}

set order {}
dict for {bit name} $valid_flops {
  set inst [dict get $new_insts $name]
  lappend order [list [expr { $bit / 16 }] [[$inst getBBox] xMin] $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $order]] { lindex $item 2 }]

set start 0
set remaining [llength $used]
foreach entry $used {
  lassign $entry port follower distance capacity
  set length [expr { min($capacity, ($count - $start + $remaining - 1) / $remaining) }]
  set segment [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
  incr remaining -1
  set scan_input [$follower findITerm SI]
  set net [$scan_input getNet]
  foreach flop $segment {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $scan_input disconnect
  $scan_input connect $net
  puts [format "ECO: chain %d takes %d mask flops ahead of %s, %.1f um from the reserve" \
    $port $length [$follower getName] [expr { double($distance) / $dbu }]]
}

# Check every chain
set on_chains 0
foreach port [lsort -integer [dict keys $chains]] {
  set flops [walk_chain $port]
  set domains [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
  if { [llength $flops] > 700 || [llength $domains] != 1 } {
    utl::error FLW 985 "Chain $port holds [llength $flops] flops on clocks $domains"
  }
  incr on_chains [llength $flops]
  puts "ECO: chain $port, $domains, [llength $flops] flops"
}
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}
if { $on_chains != $flop_count } {
  utl::error FLW 985 "$on_chains of $flop_count flops are on chains"
}
puts "ECO: all $flop_count flops on [dict size $chains] chains"

# Remove the wires of every net whose pins changed or moved
set touched [clear_changed_wires $block $signatures]
set channel [open $::env(RESULTS_DIR)/eco_touched_place.txt w]
puts $channel [join $touched "\n"]
close $channel
puts "ECO: [llength $touched] nets touched, their wires removed"

write_db $::env(RESULTS_DIR)/eco_1_place.odb
puts "ECO: wrote $::env(RESULTS_DIR)/eco_1_place.odb"
