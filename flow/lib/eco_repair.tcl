# Rule-valid mask repair

set_thread_count 4
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_1_place.odb
set_thread_count 4
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB)/global_route_layers.tcl

# Read the level's flow constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which the
# mask flops now share.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(FLOW_LIB)/net_changes.tcl

proc report_corners { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s, %s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  puts "ECO: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Note every net's pins and every cell's master before repair
set signatures [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Time the change on placement estimates
# The router's incremental mode did not finish on this database: with the
# overflow that the frozen route keeps over the SRAMs, it went on rerouting
# the touched nets for more than ten minutes without a round of progress.
# Repair therefore works on placement estimates, with clock wires on M5 as
# in the frozen flow, and the whole block is routed globally after it, once
# for setup and again for the hold buffers.
source $::env(FLOW_LIB)/clock_wire.tcl
estimate_parasitics -placement
report_corners "before repair"

# Write the constraints as read on the changed block
# The exceptions set for repair below stay out of them.
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_2_repair.sdc

# Hold every frozen cell and net outside the change for slew repair
# The resizer may buffer the nets that the change touched and size the cells
# on them, and leaves the rest of the frozen logic as it is. A cell on a
# touched net stays free, since the resizer cannot buffer a net in front of
# a held load (RSZ-3006).
set touched [dict create]
set channel [open $::env(RESULTS_DIR)/eco_touched_place.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [string match u_valid.* [$inst getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [dict exists $touched [[$iterm getNet] getName]] } {
      set free 1
      break
    }
  }
  if { !$free } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts "ECO: [llength $held_insts] frozen cells and [llength $held_nets] frozen nets held, [dict size $touched] nets free"

# Fix slew, capacitance and fanout
# Slew is repaired to 80% of the limit, as in the frozen global route.
set ::env(SLEW_MARGIN) 20
repair_design_helper
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Leave the frozen block's own misses out of timing repair
# Sizing a cell with a pin on a held net fails (ODB-0372), so timing repair
# runs with nothing held. A miss whose worst path meets no cell of the mask
# and no touched net is the frozen block's own, and is cut for the repair,
# down to the repair's margin.
proc cut_frozen_misses { side margin } {
  global touched
  set cut {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if { $path == "NULL" } {
      continue
    }
    set endpoint [get_property $path endpoint]
    if { $endpoint == "NULL" || $endpoint == "" } {
      continue
    }
    set changed 0
    foreach point [get_property $path points] {
      if { $point == "NULL" } {
        continue
      }
      set pin [get_property $point pin]
      if { $pin == "NULL" || $pin == "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { [string match u_valid.* [get_full_name $pin]]
           || ($net ni {"" NULL} && [dict exists $touched [get_full_name $net]]) } {
        set changed 1
        break
      }
    }
    if { !$changed } {
      lappend cut $endpoint
    }
  }
  set flag [expr { $side == "max" ? "-setup" : "-hold" }]
  if { [llength $cut] > 0 } {
    set_false_path $flag -to $cut
  }
  puts "ECO: [llength $cut] frozen $flag misses cut for repair"
  return $cut
}

# Fix setup, then hold with the delay cells free
# The platform's *xp* pattern bars the HB cells, which the frozen flow frees
# for hold repair on the tree.
estimate_parasitics -placement
set setup_cut [cut_frozen_misses max $::env(SETUP_SLACK_MARGIN)]
repair_timing_helper -setup
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set hold_cut [cut_frozen_misses min $::env(HOLD_SLACK_MARGIN)]
repair_timing_helper -hold
set_dont_use $delay_cells
if { [llength $setup_cut] > 0 } {
  unset_path_exceptions -setup -to $setup_cut
}
if { [llength $hold_cut] > 0 } {
  unset_path_exceptions -hold -to $hold_cut
}

# Legalize the repair with every unchanged cell held
proc legalize { label } {
  global block masters
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: $label, [llength $locked] unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize "after repair"

# Route the block globally, with the frozen flow's settings
# The guides of the nets that keep their wires change too, and the detailed
# router leaves those nets as they are unless it meets a violation on them.
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_corners "after repair, on the global route"

# Finish hold repair on the global route
# The mask flops' clock came about 25 ps later on the global route than on
# placement estimates, which left hold misses of up to 91 ps from the reset
# and update ports into the mask flops.
unset_dont_use $delay_cells
set hold_cut [cut_frozen_misses min $::env(HOLD_SLACK_MARGIN)]
repair_timing_helper -hold
set_dont_use $delay_cells
if { [llength $hold_cut] > 0 } {
  unset_path_exceptions -hold -to $hold_cut
}
legalize "after hold repair"

# Remove the wires of every net whose pins changed or moved
set rerouted [clear_changed_wires $block $signatures]
set channel [open $::env(RESULTS_DIR)/eco_touched_repair.txt w]
puts $channel [join $rerouted "\n"]
close $channel
puts "ECO: [llength $rerouted] nets changed by repair, their wires removed"

# Route the block globally again for the hold buffers
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_corners "after hold repair, on the global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/eco_2_repair.odb
puts "ECO: wrote $::env(RESULTS_DIR)/eco_2_repair.odb"
