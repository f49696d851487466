# Timing fixes shared by the repair steps

# Delay the hold misses that repair left, one buffer at a time before the pin
# repair_timing -hold gives up on an endpoint that it can't bring to the
# margin without breaking setup (RSZ-0064), such as the top's valid_q[0] and
# tag registers behind the request ports, where setup at SS and hold at FF
# leave a narrow window. A buffer before the register's own pin delays that
# endpoint alone, and buffers go on while setup holds its margin. A plain
# buffer costs about as much setup as it gains hold, a delay cell up to 1.7
# times as much.
proc mend_hold { buffer_cell } {
  set setup_margin [expr { [env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
  set hold_margin [expr { [env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set mended 0
  set inserted 0
  foreach pin $ends {
    set hold [get_property $pin slack_min]
    for { set count 0 } { $count < 6 && $hold < $hold_margin } { incr count } {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
        -buffer_name hold_load -net_name hold_load_net]
      set new_hold [get_property $pin slack_min]
      if { [get_property $pin slack_max] < $setup_margin || $new_hold <= $hold } {
        remove_buffers [get_full_name $buffer]
        break
      }
      set hold $new_hold
      incr inserted
    }
    if { $hold >= 0 } {
      incr mended
    }
  }
  return "$inserted buffers before [llength $ends] endpoints still missing hold, $mended of them met"
}

# List the registers below a clock gate, through its tree buffers
# The names are the timer's, without the database's escapes.
proc gated_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [$inst findITerm CLK] != "NULL" } {
        lappend registers [string map {\\ {}} [$inst getName]]
      } elseif { [$inst getFirstOutput] != "NULL" } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $registers
}

# Find the clock gate above a clock net, through tree buffers
proc gate_above { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { [[$inst getMaster] isBlock] || $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Delay the clock of the port registers that come early
# Sign-off holds every register on a port path within 40 ps of its clock's
# mean arrival at the registers. The early port registers under one leaf get
# one buffer in front of their clock pins, about 20 ps at SS. Where every
# register below a clock gate is a port register, as behind the key
# registers' gate, the buffer goes in front of the gate's clock pin instead,
# which gives the gate's enable the same later clock. Other gates and
# partitions are left alone, since their delay would move registers that are
# not on port paths: in run top-9 the encoder's clock pin took one. Each
# round measures again, after the command that estimates the new nets.
proc delay_early_port_registers { buffer_cell limit rounds { estimate {estimate_parasitics -placement} } } {
  set block [ord::get_db_block]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if { ![regexp {^(clk|pclk|scan_en|scan_in|scan_out)(\[|$)} [get_name $port]] } {
      lappend ports $port
    }
  }
  set port_registers [dict create]
  foreach path [find_timing_paths -from $ports -group_path_count 100000] {
    dict set port_registers [file dirname [get_full_name [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $ports -group_path_count 100000] {
    dict set port_registers [file dirname [get_full_name [get_property $path startpoint]]] 1
  }
  set lines {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set delayed 0
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]

      # Measure the registers' mean arrival
      set pins {}
      set arrivals {}
      foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if { ![$master isBlock] && ![string match ICG* [$master getName]]
             && ![get_property [get_cells -of_objects $pin] is_memory] } {
          lappend pins $pin
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if { [llength $pins] == 0 } {
        continue
      }
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

      # Sort the early port registers by leaf and by gate
      # The leaf is found through the database pin, since the timer's net
      # names lack the database's escapes.
      set leaves [dict create]
      foreach pin $pins arrival $arrivals {
        if { $arrival < $mean - $limit && [dict exists $port_registers [file dirname [get_full_name $pin]]] } {
          dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
        }
      }
      set gates [dict create]
      set whole [dict create]
      set leaf_count 0
      set register_count 0
      dict for {net loads} $leaves {
        set gate [gate_above $net]
        if { $gate != "NULL" && ![dict exists $whole $gate] } {
          dict set whole $gate 1
          foreach register [gated_registers $gate] {
            if { ![dict exists $port_registers $register] } {
              dict set whole $gate 0
              break
            }
          }
        }
        if { $gate != "NULL" && [dict get $whole $gate] } {
          dict set gates [$gate getName] 1
          incr register_count [llength $loads]
          continue
        }
        insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
          -buffer_name port_clock_delay -net_name port_clock_delay_net
        incr leaf_count
        incr register_count [llength $loads]
      }
      foreach gate [dict keys $gates] {
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $buffer_cell \
          -buffer_name port_clock_delay -net_name port_clock_delay_net
      }
      incr delayed [expr { $leaf_count + [dict size $gates] }]
      lappend lines [format "%s: %d port registers more than %.0f ps ahead of the mean of %.1f ps delayed,\
        under %d leaves and %d clock gates" $clock_name $register_count $limit $mean $leaf_count [dict size $gates]]
    }
    if { $delayed == 0 || $round == $rounds } {
      break
    }
    uplevel #0 $estimate
  }
  return $lines
}
