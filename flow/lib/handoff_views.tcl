# Top-level hand-off views

# Write the timing model of one corner a session, as the partitions' views
# are written. With two corners loaded, the fast model takes the slow
# corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set views_dir $::env(HANDOFF_VIEWS_DIR)
if { [llength $corner] != 1 } {
  utl::error FLW 930 "Hand-off views need one corner a session, not '$corner'"
}

# Read the corner's cells, SRAMs and partition views, then the routed top
define_corners $corner
foreach lib_file $::env(HANDOFF_LIBS) {
  puts "Hand-off views: reading $lib_file"
  read_liberty -corner $corner $lib_file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints on the built tree, without the port drivers
# write_timing_model counts an input's driving cell into every arc from it,
# which the chip would count a second time behind its own drivers.
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc $::env(HANDOFF_SDC)
file mkdir $views_dir

# Write the abstract once, with the slow corner
if { $corner == "slow" } {
  set lef_file [file join $views_dir $design.lef]
  puts "Hand-off views: abstract to $lef_file"
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_file [file join $views_dir ${design}_$corner.lib]
puts "Hand-off views: $corner timing model to $lib_file"
write_timing_model -scene $corner $lib_file

# Give the pins the standard cells' slew limit
# The timing model carries none, and the cells' limit is 320 ps at every
# corner, which the partitions' views give their pins too.
set channel [open $lib_file]
set text [read $channel]
close $channel
if { ![regsub {(^|\n)(library \([^)]*\) \{\n)} $text "\\1\\2  default_max_transition : 320 ;\n" text] } {
  utl::error FLW 931 "No library group in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
