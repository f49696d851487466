# Block clock pins off the tree

source $::env(FLOW_LIB)/ram_clock_pre.tcl

# Take the partitions' clock pins off the clock net
# The tree builder would root one tree for the partitions and the clock gates
# at their centroid in the west strip, and the far match pins then came 430 ps
# after the port at SS. The partitions get a trunk of their own once the
# register tree stands.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(RAM_MASTERS) } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 970 "Partition [$inst getName] has no clock pin on a net"
  }
  lappend ::partition_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Partition clock: [llength $::partition_clock_pins] partition clock pins taken off the tree"
