# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set repair_script [file normalize [info script]]
set block ""

# Print a line of progress
proc step { text } {
  puts "Repair: $text"
}

# Count the markers that the detailed router left in the database
proc router_violations { block } {
  foreach category [$block getMarkerCategories] {
    if { [$category getName] == "DRC" } {
      return [$category getMarkerCount]
    }
  }
  error "the database holds no DRC markers of the detailed router, so its violations can't be counted"
}

# Extract a database's wires in a session of its own and read them into every corner
# Extraction rewrites the wires it reads, and the detailed router then finds
# breaks in every net that it did not route again (checkConnectivity, then
# signal 11). The platform's rules have one process corner, so both corners
# read the same SPEF. Read once without -corner, it would reach the first
# corner alone.
proc extract_corners { odb name } {
  set spef $::env(OBJECTS_DIR)/$name.spef
  file mkdir $::env(OBJECTS_DIR)
  file delete -force $spef
  step "extracting $odb"
  exec env REPAIR_EXTRACT_ODB=$odb REPAIR_EXTRACT_SPEF=$spef \
    {*}$::env(OPENROAD_CMD) -no_splash $::repair_script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Write the SPEF of one database, in the session that extract_corners starts
proc extract_session { } {
  read_db $::env(REPAIR_EXTRACT_ODB)
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPAIR_EXTRACT_SPEF)
  file delete -force $::env(DESIGN_NAME).totCap

  # Fail here on a SPEF that could not be written, since write_spef only warns
  if { ![file exists $::env(REPAIR_EXTRACT_SPEF)] } {
    puts "Repair: FAILED, no SPEF written to $::env(REPAIR_EXTRACT_SPEF)"
    exit 1
  }
}

# Print worst slack, negative slack and electrical misses at each corner
proc report_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    step [format "%s, %s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  step "$label: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# List the worst endpoints of each corner
proc report_ends { } {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
}

source $::env(FLOW_LIB)/net_changes.tcl
source $::env(FLOW_LIB)/timing_fixes.tcl

# Hand a database and the repair's constraints to the final stage
proc hand_on { odb } {
  set results $::env(RESULTS_DIR)
  file copy -force $odb $results/5_route.odb
  file copy -force $results/5_4_repair.sdc $results/5_route.sdc
}


# Run a command with its messages kept
# An OpenROAD error reaches Tcl with its number alone, so the message that
# names the net is read back from the log.
proc run_logged { command } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $command } message]
  set ::last_log [utl::teeStringEnd]
  if { $failed } {
    return -code error $message
  }
}

# Route in detail, again after clearing the nets of pins that lose access
# The router can stop with DRT-1231 on a pin of a net that the repair did not
# touch, once a new cell beside it takes its access. That net then loses its
# wires too and the router starts again.
proc route_detailed { arguments } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 10 } { incr attempt } {
    if { ![catch { run_logged [list log_cmd detailed_route {*}$arguments] } message] } {
      return
    }
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $::last_log -> pin] } {
      error $message
    }
    set separator [string last / $pin]
    if { $separator < 0 } {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set inst [$block findInst [string range $pin 0 [expr { $separator - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $separator + 1 }] end]] getNet]
    }
    step "router found no access to $pin, wires of [$net getName] removed, attempt [expr { $attempt + 1 }]"
    destroy_wire $net
  }
  error "detailed routing still finds pins without access after 10 attempts"
}

# Repair timing on the estimates of the nets it changes
# On a routed design repair_timing estimates a changed net from its global
# route, which the router leaves empty for every net that has wires, so
# rebuffering stops with RSZ-0074 and the changed nets keep stale parasitics.
# With the routed check bypassed, changed nets get placement estimates and the
# others keep their extracted parasitics.
proc repair_timing_estimated { args } {
  rename ::design_is_routed ::design_is_routed_saved
  proc ::design_is_routed { args } {
    return 0
  }
  set failed [catch { repair_timing_helper {*}$args } message options]
  rename ::design_is_routed {}
  rename ::design_is_routed_saved ::design_is_routed
  return -options $options $message
}

# Sum the negative slack of setup and hold over the corners
proc negative_slack { } {
  set total 0.0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach delay {max min} {
      set total [expr { $total + [sta::total_negative_slack_scene_cmd $scene $delay] }]
    }
  }
  return $total
}

# Count the corners that miss setup or hold, and the electrical misses
proc misses { } {
  set missed 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if { [sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0 } {
      incr missed
    }
  }
  return [expr { $missed + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

# Repair the routed database and route the changes
# A second round repairs the first round's database in a session of its own,
# when the first round is kept and leaves misses on the extracted wires.
proc repair_routed { } {
  global block results
  set start [clock seconds]
  set round [expr { [info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1 }]
  set input [expr { $round == 1 ? "$results/5_3_fillcell.odb" : "$results/5_4_repair.odb" }]
  set output [expr { $round == 1 ? "$results/5_4_repair.odb" : "$results/5_4_repair_2.odb" }]
  step "round $round"

  # Remove the outputs of the route stage
  # They are a copy of the unrepaired database, which the final stage must
  # not take if this stage fails.
  file delete -force $results/5_route.odb $results/5_route.sdc

  # Read the routed database
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $input
  set block [ord::get_db_block]
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  source $::env(FLOW_LIB)/global_route_layers.tcl
  set violations_before [router_violations $block]
  step "read $input, $violations_before router violations"

  # Remove the M2 obstructions that only guided the router
  # The match partition's global route keeps M2 off the SRAM pin edges with
  # obstructions that are no layout. The router counts a via pad within 2 nm
  # of one as a short, 46 nm from the SRAM (run match-21), so those markers
  # are left out of the count, and the database goes on without them.
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] == "M2" } {
      odb::dbObstruction_destroy $obstruction
      incr obstructions
    }
  }
  if { $obstructions > 0 } {
    set guided 0
    if { $round == 1 } {
      set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
      set guided [regexp -all -line {^\s*srcs:.*obstruction:} [read $report]]
      close $report
    }
    set violations_before [expr { $violations_before - $guided }]
    set input $results/5_3_unobstructed.odb
    write_db $input
    step "$obstructions M2 obstructions removed, $guided router violations against them left out,\
      $violations_before counted"
  }

  # Extract the routed wires
  extract_corners $input repair_routed

  # Read the level's flow constraints on the built tree
  # The port budgets then count from the registers' mean clock arrival on the
  # extracted wires, as in sign-off.
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $results/5_4_repair.sdc
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # Cut hold from scan_en for the repair
  # The flow constraints leave scan_en free so that the chain links are timed
  # at speed. Sign-off holds it constant in every mode, so its own paths to
  # the scan and clock gate pins need no hold buffers.
  if { [llength [get_ports -quiet scan_en]] > 0 } {
    set_false_path -hold -from [get_ports scan_en]
  }
  report_figures "before"
  set slack_before [negative_slack]
  set electrical_before [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  report_ends

  # Pass on a routed database that meets its constraints
  # The margins of the earlier stages are for estimated wires. On the
  # extracted ones a repair only rips up a clean route: 16 buffers for margin
  # alone gave the encoder's clean route 1,267 router violations (run renc-8).
  if { [misses] == 0 } {
    step "nothing to repair, the routed database goes on as it is"
    hand_on $input
    return
  }

  # Remove the fillers
  set fillers 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      incr fillers
    }
  }
  remove_fillers
  step "$fillers fillers removed"

  # Note every net's pins and every cell's master before repair
  set signatures [net_signatures $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Start the global router
  # It routes no net that has wires and keeps the routed nets' guides. Pin
  # access is left to the detailed router: with the access points loaded here,
  # the incremental route crashes in the router's pin access on the cells that
  # repair added (signal 11 in FlexGCWorker::initDesign).
  log_cmd global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_start.rpt

  # Delay the early port registers
  # The nets that repair changes are estimated from their placement, and the
  # others keep their extracted parasitics. The constraints are read again,
  # since the delays can move the register that the port delays count from.
  est::set_parasitics_src placement
  foreach line [delay_early_port_registers BUFx4f_ASAP7_75t_L 30 1] {
    step $line
  }
  log_cmd read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $results/5_4_repair.sdc

  # Repair setup and hold to the constraints alone
  # With the 10 ps hold margin, 165 hold buffers went in where the first 11
  # had met every hold check, and their reroute left 253 router violations
  # in the write registers' channels (run match-24).
  set ::env(SETUP_SLACK_MARGIN) 0
  set ::env(HOLD_SLACK_MARGIN) 0

  # Repair slew, capacitance, setup and hold
  # The delay cells are free for hold at first, as on the clock tree, and
  # plain buffers finish where one more delay cell would break setup.
  repair_design_helper
  repair_timing_estimated -setup
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing_estimated -hold
  set_dont_use $delay_cells
  repair_timing_estimated -hold
  step [mend_hold BUFx2_ASAP7_75t_L]

  # Count the cells that repair added, resized and removed
  set added 0
  set buffers 0
  set resized 0
  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        incr buffers
      }
    } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
      incr resized
    } else {
      dict set kept $name 1
    }
  }
  set removed [expr { [dict size $masters] - [dict size $kept] - $resized }]
  set changes "$added cells added ($buffers buffers and delay cells), $resized resized, $removed removed"
  step $changes

  # Legalize the new and resized cells with every other cell held
  # The global router follows the cells from here on. Started before repair,
  # it stops with GRT-0703 on the first resized cell, since it holds no route
  # for a net that has wires.
  global_route -start_incremental
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $kept [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  step "[llength $locked] unchanged cells locked"
  set placed [catch { detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS] } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $placed != 0 } {
    write_db $results/5_4_repair_failed.odb
    error $message
  }
  check_placement -verbose

  # Remove the wires of every net whose pins changed or moved
  set rerouted [llength [clear_changed_wires $block $signatures]]
  step "$rerouted nets changed, their wires removed"

  # Route the changed nets globally
  # Congestion is allowed, as in the global route of the match partition,
  # whose router reads overflow over the SRAMs that the detailed router
  # does not see.
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

  # Route the nets that the incremental route left without guides
  # These are new nets that legalization did not touch. The router routes
  # only the nets without wires and keeps the other nets' guides.
  log_cmd global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_end.rpt
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
      if { [llength [$net getGuides]] == 0 } {
        incr unguided
      }
    }
  }
  if { $unguided > 0 } {
    error "$unguided of the $unrouted nets to route have no global route"
  }
  step "$unrouted nets to route in detail"

  # Route the changed nets in detail
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt
  set_propagated_clock [all_clocks]
  route_detailed $arguments

  # Repair antennas as the route stage does
  if { ![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1]
       && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set iterations 1
    if { [repair_antennas] } {
      route_detailed $arguments
    }
    while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      route_detailed $arguments
      incr iterations
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
  if { ![design_is_routed] } {
    error "the repaired design has unrouted nets"
  }
  set violations_after [router_violations $block]

  # Put the fillers back and connect the supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Drop a repair whose route ends with more violations than it was given
  # The routed database then goes on unrepaired, and the stage says so. Its
  # timing misses stay for sign-off to count.
  step "router violations $violations_before before and $violations_after after"
  if { $violations_after > $violations_before } {
    write_db $results/5_4_repair_failed.odb
    step "DROPPED, the repair left $violations_after router violations, more than the\
      $violations_before of its input, which goes on unrepaired\
      (5_4_repair_failed.odb kept)"
    hand_on $input
    return
  }

  # Write the repaired database
  write_db $output

  # Time the repaired wires
  extract_corners $output repair_repaired
  report_figures "after"
  report_ends
  step "$changes, router violations $violations_before before and $violations_after after"

  # Drop a repair that leaves more negative slack or more electrical misses
  # A second round on the top's request paths, whose setup and hold windows
  # overlap across the corners, doubled the negative hold slack at FF (run
  # top-9).
  set slack_after [negative_slack]
  set electrical_after [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  if { $slack_after < $slack_before || $electrical_after > $electrical_before } {
    step [format "DROPPED, negative slack %s ps and %d electrical misses after, against %s ps and %d before;\
      its input goes on (%s kept)" [sta::format_time $slack_after 1] $electrical_after \
      [sta::format_time $slack_before 1] $electrical_before [file tail $output]]
    hand_on $input
    return
  }

  # Hand the database to the final stage
  hand_on $output
  step "wrote $results/5_route.odb in [expr { [clock seconds] - $start }] s"

  # Repair once more where misses are left
  if { $round == 1 && [misses] > 0 } {
    exec env REPAIR_ROUND=2 {*}$::env(OPENROAD_CMD) -no_splash $::repair_script >@ stdout 2>@ stderr
  }
}

if { [info exists ::env(REPAIR_EXTRACT_SPEF)] } {
  extract_session
} elseif { [catch { repair_routed } message] } {
  puts $::errorInfo
  puts "Repair: FAILED, $message"
  exit 1
}
