# Partition views

# Write the Liberty view of one corner a session. With two corners loaded,
# the fast view takes the slow corner's clock-to-output and hides hold misses
# at the top.
source $::env(SCRIPTS_DIR)/util.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 920 "Views need one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints on the built tree, without the port drivers
# write_timing_model counts an input's driving cell into every arc from it,
# which the top would count a second time behind its own drivers. The views
# stand for the partition as sign-off times the top, with scan_en held low.
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc [file join $::env(CONSTRAINTS_DIR) $::env(DESIGN_NAME).func.sdc]
file mkdir $::env(VIEWS_DIR)
set view_base [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)]

# Write the registers' mean clock arrival
# The top aligns its own registers with each partition's mean rather than
# with the latest register that the model's clock tree path gives, since the
# port budgets of both levels count from their means.
set latency_file ${view_base}_$view_corner.latency
puts "Views: mean clock arrival to $latency_file"
set channel [open $latency_file w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel

# Write the outline, constraints, netlist and parasitics once, with the slow corner
# The top reads the abstract from the results folder, and the hand-off takes
# a copy of it.
if { $view_corner == "slow" } {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: abstract to $lef_file"
  write_abstract_lef -bloat_occupied_layers $lef_file
  file copy -force $lef_file $view_base.lef
  puts "Views: constraints to $view_base.sdc"
  write_sdc -no_timestamp $view_base.sdc
  puts "Views: netlist to $view_base.v"
  write_verilog -remove_cells [find_physical_only_masters] $view_base.v
  puts "Views: parasitics to $view_base.spef"
  file copy -force $::env(RESULTS_DIR)/6_final.spef $view_base.spef
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_file ${view_base}_$view_corner.lib
puts "Views: $view_corner timing model to $lib_file"
write_timing_model -scene $view_corner $lib_file

# Give the pins the standard cells' slew limit
# The timing model carries none, and the top's repair left the key broadcast
# at up to 717 ps of slew on the partitions' inputs in run top-4. The cells'
# limit is 320 ps at every corner.
set channel [open $lib_file]
set text [read $channel]
close $channel
if { ![regsub {(^|\n)(library \([^)]*\) \{\n)} $text "\\1\\2  default_max_transition : 320 ;\n" text] } {
  utl::error FLW 921 "No library group in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
