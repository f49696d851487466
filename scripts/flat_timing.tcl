# Flat timing across the hierarchy

proc fail { message } {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc require { path } {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  return $path
}

# Work from the project root
cd [file dirname [file dirname [file normalize [info script]]]]

# Pick the mode and corner of this session
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if { $mode ni {func shift} } {
  fail "unknown mode $mode"
}
if { $corner ni {SS TT FF} } {
  fail "unknown corner $corner"
}
set clocks [setting FLAT_CLOCKS propagated]
if { $clocks ni {propagated ideal} } {
  fail "unknown clock setting $clocks"
}
puts "flat_timing: mode $mode, corner $corner, $clocks clocks"

# Find each level's sign-off output
set top_dir [setting FLAT_TOP build/signoff/bosna_acl]
set renc_dir [setting FLAT_RENC build/signoff/acl_renc]
set match_dir [setting FLAT_MATCH build/signoff/acl_match]
set sdc_file [setting FLAT_SDC constraints/bosna_acl.$mode.sdc]
set reports [setting FLAT_REPORTS build/flat_timing/$mode/$corner]
file mkdir $reports

# Check every input before the long reads
set netlists {}
set parasitics {}
foreach dir [list $top_dir $renc_dir $match_dir] {
  lappend netlists [require $dir/layout/final.v]
  lappend parasitics [require $dir/parasitics/$corner.spef]
}
lassign $parasitics top_spef renc_spef match_spef
require $sdc_file

# Read the standard cells of the corner
# The list follows the platform's NLDM files for the flow's LVT and SLVT cells.
suppress_msg 1212
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                  INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    puts "flat_timing: reading asap7sc7p5t_$name"
    read_liberty [require $library_dir/asap7sc7p5t_$name]
  }
}

# Read the SRAMs' typical view
# Both SRAMs have only this view, so it stands in at every corner, and the SDC
# derates it by 10%.
foreach name {fakeram7_64x256 fakeram_256x128} {
  puts "flat_timing: reading $name.lib"
  read_liberty [require $library_dir/$name.lib]
}

# Read the netlists and link the top
foreach netlist $netlists {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
puts "flat_timing: linking bosna_acl"
if { [catch { link_design -no_black_boxes bosna_acl } linked] || !$linked } {
  fail "bosna_acl does not link, see the warnings above"
}

# Find the partition instances
set renc_instances [lmap cell [get_cells -quiet * -filter "ref_name == acl_renc"] { get_full_name $cell }]
set match_instances [lmap cell [get_cells -quiet * -filter "ref_name == acl_match"] { get_full_name $cell }]
if { [llength $renc_instances] != 1 || [llength $match_instances] != 4 } {
  fail "expected one acl_renc and four acl_match instances, found '$renc_instances' and '$match_instances'"
}

# Read the parasitics of every level
# A partition's SPEF names its nets from the partition's own top, so -path
# places one copy under each instance.
proc read_parasitics {} {
  global top_spef renc_spef match_spef renc_instances match_instances
  puts "flat_timing: reading $top_spef"
  read_spef $top_spef
  puts "flat_timing: reading $renc_spef under $renc_instances"
  read_spef -path $renc_instances $renc_spef
  foreach instance $match_instances {
    puts "flat_timing: reading $match_spef under $instance"
    read_spef -path $instance $match_spef
  }
}
read_parasitics

# Read the top's constraints
# With clock_tree_built set, at_mean_arrival propagates the clocks and counts
# the port budgets from the register nearest the mean arrival, as sign-off does.
# The partitions' own SDCs hold only their port budgets, which the flat paths
# replace.
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
puts "flat_timing: reading $sdc_file"
read_sdc $sdc_file
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The SDC has already asked for arrivals, and the timer keeps each net's
# reduced model from then on, so a load set since would not reach it.
read_parasitics

# Count the drivers without parasitics
# Unused and unchained input ports have no wires, so a few are allowed.
set unannotated_limit [setting FLAT_UNANNOTATED 8]
set annotation_file $reports/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file

# Count the listed drivers that have a load
# A dummy clock load and an unread input drive no wire, so they have no
# parasitics to carry and are counted apart.
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation report names $name, which is neither a pin nor a port"
  }
  if { $net eq "" } {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr { [llength $loads] + [llength $outputs] > 0 }]
}

set listed 0
set unannotated 0
set floating 0
set handle [open $annotation_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count] } {
    incr listed $count
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    if { [has_load $name] } {
      incr unannotated
    } else {
      incr floating
    }
  } elseif { [string trim $line] ne "" } {
    fail "unparsed line in $annotation_file: $line"
  }
}
close $handle
if { $unannotated + $floating != $listed } {
  fail "annotation report lists $listed drivers but names [expr { $unannotated + $floating }]"
}
puts "flat_timing: $unannotated drivers with loads but without full parasitics, limit $unannotated_limit, and $floating drivers without loads, listed in $annotation_file"

# Report the mean clock arrival of each level's registers
# The port budgets of every level count from its own mean, so the levels'
# means must agree for those budgets to add up across the boundary.
set level_arrivals [dict create]
set partition_instances [concat $renc_instances $match_instances]
foreach pin [all_registers -rise_clock clk -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] is_memory] } {
    continue
  }
  set level top
  foreach instance $partition_instances {
    if { [string match $instance/* [get_full_name $pin]] } {
      set level $instance
    }
  }
  dict lappend level_arrivals $level [get_property $pin arrival_max_rise]
}
dict for {level values} $level_arrivals {
  puts [format "flat_timing: %-8s %5d registers, late clock arrival mean %.1f, least %.1f, most %.1f" $level \
    [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report the worst paths of each check
foreach {check delay} {setup max hold min} {
  puts "flat_timing: worst $check endpoints"
  report_checks -path_delay $delay -group_path_count 5 -format end -digits 1
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/$check.rpt
  puts "flat_timing: worst $check paths in $reports/$check.rpt"
}

# Report the worst paths across the partition pins
set boundary_pins [get_pins [lmap instance [concat $renc_instances $match_instances] { string cat $instance /* }]]
foreach {check delay} {setup max hold min} {
  puts "flat_timing: worst $check endpoints across the partition pins"
  report_checks -path_delay $delay -through $boundary_pins -group_path_count 1 -format end -digits 1
  report_checks -path_delay $delay -through $boundary_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/$check.boundary.rpt
  puts "flat_timing: worst $check paths across the partition pins in $reports/$check.boundary.rpt"
}

# Collect the slack
# A check with no constrained path reports an infinite slack, which counts as
# a failure, because then the constraints did not apply.
set failures {}
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if { abs($worst) > 1e20 } {
    lappend failures "no $check path"
  } elseif { $worst < 0 } {
    lappend failures "$check slack [format %.1f $worst] ps"
  }
  puts [format "flat_timing: %s worst slack %.1f ps, TNS %.1f ps" $check $worst $total]
  lappend figures [format "%10.1f %12.1f" [expr { min($worst, 0.0) }] $total]
}
if { $unannotated > $unannotated_limit } {
  lappend failures "$unannotated drivers without parasitics"
}

# Print the summary line
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts [format "flat_timing: summary %-6s %-6s %-10s %s %8d  %s" $mode $corner $clocks [join $figures " "] $unannotated $verdict]
if { [llength $failures] } {
  fail [join $failures ", "]
}
puts "flat_timing: PASS $mode $corner"
