# Timing repair on the clock tree

# Read the level's flow constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival, and
# the clocks are propagated.
set ::clock_tree_built 1
if { [catch { read_sdc $::env(LEVEL_SDC_FILE) } message] } {
  puts $::errorInfo
  write_db $::env(RESULTS_DIR)/4_1_cts_failed.odb
  error $message
}
estimate_parasitics -placement

# Buffer the scan ports that meet a flip-flop directly
# The flow buffers the ports before global placement, while the chain ports
# are still free, so a chain's first and last flip-flops sat on the ports
# themselves in runs renc-4 and match-11.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { ![regexp {^scan_(in|out)\[} [$bterm getName]] || $net == "NULL" } {
    continue
  }
  set flop_pins 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] findITerm CLK] != "NULL" } {
      incr flop_pins
    }
  }
  if { $flop_pins == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  set name "[regsub -all {[][]} [$bterm getName] _]buffer"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner_net [odb::dbNet_create $block ${name}_net]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
  } else {
    $bterm disconnect
    $bterm connect $inner_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner_net
  incr buffered
}
puts "Scan: $buffered scan ports buffered"
estimate_parasitics -placement

# Move far registers to a nearer leaf buffer of the same depth
# The tree builder fills its leaf buffers by count, and on a wide block a
# leaf can reach registers 70 um away, whose clock slew then comes within a
# picosecond of the 60 ps limit at the typical corner. A leaf whose output
# arrives within 10 ps of the old one keeps the register's latency. The leaf
# must hang below the same clock gate, or the register would load in cycles
# that its own gate blocks.
proc clock_root { inst } {
  while { [string match clkbuf_* [$inst getName]] } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return [[[$inst findITerm A] getNet] getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set output [$inst findITerm Y]
    lappend leaves [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] [clock_root $inst]]
  }
}
set moved 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max_rise] < 50 } {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  if { $sink == "NULL" || [$sink getNet] == "NULL" } {
    continue
  }
  set driver [[$sink getNet] getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  lassign [$sink getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set best $driver
  set best_distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
  set root [clock_root [$driver getInst]]
  foreach leaf $leaves {
    lassign $leaf output leaf_arrival leaf_root
    if { abs($leaf_arrival - $arrival) > 10 || $leaf_root != $root } {
      continue
    }
    lassign [$output getAvgXY] found leaf_x leaf_y
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $distance < $best_distance } {
      set best $output
      set best_distance $distance
    }
  }
  if { $best != $driver } {
    $sink disconnect
    $sink connect [$best getNet]
    incr moved
  }
}
puts "Clock: $moved registers moved to a nearer leaf buffer"
estimate_parasitics -placement


# Count hold misses by the pin they end on, before repair
set misses [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if { $endpoint == "NULL" || $endpoint == "" } {
    continue
  }
  dict incr misses [regsub -all {\[[0-9]+\]} [file tail [get_full_name $endpoint]] {[]}]
}
dict for {pin count} $misses {
  puts "Hold: $count misses end on $pin pins before repair"
}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}

# Repair setup and hold, with the delay cells free
# The platform's *xp* pattern bars the HB cells with the weak logic cells. One
# HB4 does the work of four or five BUFx2 on an input port with no delay
# outside, where hold buffers otherwise crowd the request register.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper

# Finish hold repair with plain buffers
# Where one more HB4 would break setup, a BUFx2 still fits.
set_dont_use $delay_cells
repair_timing_helper -hold

# Legalize the repair buffers
# A failure leaves the database behind for a look at where the cells crowd.
if { [catch { detailed_placement } message] } {
  write_db $::env(RESULTS_DIR)/4_1_cts_failed.odb
  error $message
}
check_placement -verbose

# Connect the supply pins of clock and repair buffers
global_connect
