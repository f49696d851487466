# Bosna-ACL top level, flow constraints

# Read the functional constraints, with the scan chains timed at speed
# The flow copies this file into its results, so the path comes from the
# environment rather than from this file's place.
set flow_times_scan 1
source [file join $::env(CONSTRAINTS_DIR) bosna_acl.func.sdc]

# Free scan_en for the flow
# Held low by case analysis it reaches every scan flop and clock gate with no
# buffer tree, and shift paths get no hold repair. Sign-off holds it in each
# mode. It changes only between shift and capture, so the flow times it from
# the mean clock arrival with no delay outside, which leaves the whole cycle
# to its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Clock the asynchronous reset inputs for the flow
# The flow's timer wants an input delay on each input and does not count the
# set_max_delay from the port, which sign-off accepts as the reset's bound. A
# zero delay at the clock's source leaves that bound the only limit. Counted
# from a register's clock pin instead, the delay put rst_n 170 ps over the
# bound in the flow's reports (run top-7), which sign-off does not see, and
# post-route repair spent its effort there. Hold from these ports is cut in
# the functional constraints.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Hold the partitions' scan outputs low for the flow
# The partitions' views are written in mode func, where their scan ports are
# cut, so they have no arc to scan_out 0 to 37 and the timer would count these
# ports as unconstrained endpoints. The top's own chains end on bits 38 and 39.
for { set bit 0 } { $bit < 38 } { incr bit } {
  set_case_analysis 0 [get_ports "scan_out\[$bit\]"]
}
