# Bosna-ACL top level, functional mode

# Core clock
create_clock -name clk -period 800 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low, so that every scan flop loads its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, since their one typical view stands in for every corner
# The pattern takes the action SRAM, and the slice SRAMs too where the partitions are read flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drive the inputs, unless port_drivers is 0 for writing timing views
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Load the outputs
set_load 4 [all_outputs]

# Count the port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Lookup request, 520 ps outside (65%)
set request_inputs [get_ports {req_valid req_tuple req_tag}]
set_input_delay {*}$core -max 520 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# Lookup result, 520 ps outside (65%)
set result_outputs [get_ports {res_valid res_hit res_rule res_action res_tag}]
set_output_delay {*}$core -max 520 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB, 4,500 ps outside (45%)
set apb_inputs [get_ports {psel penable pwrite paddr pwdata}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata pready pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, clocked by their chain's domain
# Chain 39 holds the APB side's flops and chains 0 to 38 the core's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 520 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 520 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# Cut the scan ports in this mode, unless the flow times the chains at speed
# With scan_en held low no flop loads its SI pin, and nothing samples scan_out
# in functional operation. Mode shift times the chains. The flow leaves scan_en
# free and times the chain links at speed instead, so that they get hold repair.
if { ![info exists flow_times_scan] } {
  # Cut the scan ports, which no flop samples with scan_en low
  set_false_path -from [get_ports scan_in]
  set_false_path -to [get_ports scan_out]
}

# Update operands, over two cycles
# The bridge raises upd_wr one edge after it copies a transfer and never copies
# at the edge that raises it, so an operand register in a match partition
# loads upd_wdata at least two edges after it last changed (make
# proof-update-hold, with scan_en low). The flow's constraints read this file
# with scan_en free, which is still safe: with scan_en high the operand
# registers load their scan inputs, and no chain link runs through upd_wdata.
# Hold stays at the launch edge.
set update_operands [get_pins {u_match*/upd_wdata*}]
set_multicycle_path -setup 2 -through $update_operands
set_multicycle_path -hold 1 -through $update_operands

# APB to core crossings, bounded by one clk period
# The request enters a two-flop synchronizer. The address and write data are held in pclk registers
# from before the request rises until the acknowledge returns, and the core copies them two
# synchronizer cycles after they last changed, so a bound of one clk period is safe.
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossings, bounded by one pclk period
# The acknowledge and the synchronized core reset enter two-flop synchronizers. The read data is held
# in a clk register until the acknowledge returns, so the APB side reads it two synchronizer cycles
# after it last changed, and a bound of one pclk period is safe.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Core reset input, bounded by one clk period
# rst_n is asynchronous and goes only to the first stage of the core's reset synchronizer.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB reset input, bounded by one pclk period
# presetn is asynchronous and goes only to the first stage of the APB side's reset synchronizer.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
