# Match partition clock tree, after the tree is built

# Move each clock gate to the root of its own tree
# The placer puts a slice's write clock gate between its enable in the strip
# and its registers, and the tree builder then roots the gated tree in the
# channel. In run match-15 four gates stood 41 um from their tree's root,
# across an SRAM, and an ICGx1 driving that wire put the write registers of
# slice 3 up to 140 ps behind the free-running ones (hold -62.5 ps at SS) and
# moved the registers' mean 47 ps late of the port registers. A gate whose
# tree's inputs lie over 10 um away moves beside them, so that a tree buffer
# drives the long wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_reach [expr { 10 * $dbu }]
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set box [$inst getBBox]
  set distance [expr { abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) }]
  if { $distance > $gate_reach } {
    puts [format "Clock: gate %s moved %.1f um to its tree" [$inst getName] [expr { double($distance) / $dbu }]]
    $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
    incr moved_gates
  }
}
puts "Clock: $moved_gates clock gates moved to their trees"

# Move each leaf buffer to its registers
# The tree builder legalizes a leaf off the SRAMs, which can leave it across
# an SRAM from all of its registers: in run match-15 the key register's two
# leaves stood in the middle strip, 33 um from the key registers at the
# channel mouths, with 139 ps of clock slew at the typical corner. A leaf
# whose registers' centre lies over 20 um away moves to that centre, so that
# its single input wire crosses instead of every register's, and the
# legalizer then finds it a site.
set leaf_reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set moved_leaves 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$iterm getInst] findITerm CLK] == "NULL" || [[$iterm getMTerm] getName] != "CLK" } {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set box [$inst getBBox]
  set leaf_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set leaf_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { abs($x - $leaf_x) + abs($y - $leaf_y) > $leaf_reach } {
    $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
    incr moved_leaves
  }
}
puts "Clock: $moved_leaves leaf buffers moved to their registers"
if { $moved_gates + $moved_leaves > 0 } {
  detailed_placement -max_displacement {60 60}
}
estimate_parasitics -placement

# Hang the SRAM clock pins on the tree and repair timing
source $::env(FLOW_LIB)/ram_clock_post.tcl

# Delay the port registers that come early
# Sign-off measures the port registers against the mean arrival of every
# register, which the 4,096 write registers set. In run match-20 the key
# registers and the control groups stood about 65 ps ahead of it at SS on the
# extracted wires, since the write registers' trees run through the
# crowded channels and come later on each better estimate. Every port
# register that is early at all is delayed here, by up to three buffers,
# and the global route measures again on better wires.
source $::env(FLOW_LIB)/timing_fixes.tcl
foreach line [delay_early_port_registers BUFx4f_ASAP7_75t_L 0 3] {
  puts "Clock: $line"
}

# Read the constraints again
# The port delays count from the register nearest the mean, which the
# delays can move.
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# Repair the hold misses of the later clock
# The key registers take their inputs from the ports with no delay outside.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
