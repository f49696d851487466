# Rule-valid mask detailed route

set_thread_count 4
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/net_changes.tcl
read_db $::env(RESULTS_DIR)/eco_2_repair.odb
read_sdc $::env(RESULTS_DIR)/eco_2_repair.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    incr unrouted
  }
}
puts "ECO: $unrouted nets to route, every other net keeps its wires"

# Route the nets without wires, then repair around them
# On a routed block the router's first rounds route only the nets without
# wires and keep every other wire fixed. Three rounds left 11,474 violations
# on the mask's nets (run eco-2), so the router runs on, and may move frozen
# wires near a violation. It stops after round 30 as the frozen route does,
# whose count stood still from round 28, 27 and 21 onward in runs match-20,
# match-21 and match-23. The repair stage then times the routed change on
# extracted wires.
# A pin that the router finds without access stops it (DRT-1231), on nets
# that the change did not touch. Those nets lose their wires and the route
# runs again.
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 30 -verbose 1]
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$arguments } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { $attempt >= 3 || [llength $pins] == 0 } {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "Pin $pin without access belongs to no net"
    }
    set net [$iterm getNet]
    puts "ECO: $pin has no access point, wires of [$net getName] removed"
    destroy_wire $net
  }
}

# Fill the rows, as the frozen flow does after routing
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "ECO: wrote $::env(RESULTS_DIR)/5_3_fillcell.odb"
