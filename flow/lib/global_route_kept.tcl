# Global route with the guides kept over the SRAMs

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_LIB)/global_route_layers.tcl

# Keep M2 off the SRAMs' pin edges
# The last M3 track before column 1's pin edge lies 27 nm from the SRAMs. The
# router dropped from it to M2 with a via whose M2 pad came within 13 nm of
# the SRAM's M2 obstruction, on four read nets, and kept them to its end
# (run match-20). An M2 obstruction 45 nm wide along every pin edge keeps the
# pads back, and leaves M3 and the M4 pins free. The routed repair removes
# the obstructions again, because the router counts a pad at their edge as a
# short, though it stands 46 nm from the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[ord::get_db_tech] findLayer M2]
set strip [expr { round(0.045 * $dbu) }]
set edges 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } {
    odb::dbObstruction_create $block $m2 [$box xMax] [$box yMin] [expr { [$box xMax] + $strip }] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m2 [expr { [$box xMin] - $strip }] [$box yMin] [$box xMin] [$box yMax]
  }
  incr edges
}
puts "Route: M2 kept off $edges SRAM pin edges"

# Route and keep the guides despite overflow
# The router halves M5 over the SRAMs and reads overflow there that the
# detailed router, with the whole M5 over them, does not see. The flow's own
# stage refuses congestion in its incremental routes, so the stage is run here
# with every route allowed to end congested.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Widen the legalizer's window
# Repair buffers a long net at its midpoint, which can fall over an SRAM with
# the nearest row up to 24 um away, beyond the default reach of 100 rows.
set displacement {60 60}

# Fix slew, capacitance and fanout
# Slew is repaired to 80% of the limit, because the routed scan enable tree
# came out at 357.6 ps on the clock gates' test-enable pins in run match-11,
# against 320 ps.
estimate_parasitics -global_routing
set ::env(SLEW_MARGIN) 20
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Delay the port registers that come early on the global route
# The write registers' clocks run in the crowded channels, and on the global
# route their mean came 67 ps later than on the tree's estimate, while the
# port registers' came 17 to 20 ps later. The control registers then stood
# 51 ps ahead of the mean, where the tree had them on it, and the update
# operands' clock gates missed setup at their enables by up to 20 ps. Port
# registers more than 10 ps early get a buffer, at most three rounds, each
# round legalized and routed before it is measured again.
source $::env(FLOW_LIB)/timing_fixes.tcl
proc route_changes { } {
  global_route -start_incremental
  detailed_placement -max_displacement $::displacement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_delay.rpt
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
foreach line [delay_early_port_registers BUFx4f_ASAP7_75t_L 10 3 route_changes] {
  puts "Clock: $line"
}
route_changes

# Read the constraints again
# The port delays count from the register nearest the mean. The reference
# that the tree's constraints chose stood 36.5 ps ahead of the mean on this
# route, so repair saw the port inputs' setup about 38 ps better and their
# hold about 32 ps worse than sign-off will, and filled them with hold cells
# (run match-21).
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Fix setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Fix hold with scan_en held low
# On the routed estimate the clock of registers across an SRAM from their
# clock gate comes later than the tree's own estimate: in run match-15 hold
# was met after the tree and missed by 73.5 ps here. With scan_en free, as
# the flow leaves it, repair found 1,256 misses on scan enable pins, which
# are constant in both modes, and took 27 minutes. Held low, scan_en leaves
# the chain links timed as well. Held high, it would open every clock gate,
# which the platform's gate model then passes no clock edge through.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -hold

# Delay the hold misses that repair left, one buffer at a time
# In run match-20 repair gave up (RSZ-0064) on 10 scan inputs of the write
# registers, up to 23.8 ps short, and the routed repair's buffers for them
# found no room among the routed write registers' wires.
puts "Hold: [mend_hold BUFx2_ASAP7_75t_L]"
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Check placement and antennas
# The platform has no antenna diode, so antennas are left to the detailed
# router's layer changes.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides and the database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
