# Bosna-ACL design targets
set failures 0

proc report { level target value limit passed } {
  global failures
  if { $passed } {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "targets: %-10s %-30s %-16s %-16s %s" $level $target $value $limit $verdict]
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Find the edge that a pin lies on, or "inside"
proc pin_edge { bterm } {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMin] <= [$die yMin] } {
      lappend edges south
    } elseif { [$box yMax] >= [$die yMax] } {
      lappend edges north
    } elseif { [$box xMin] <= [$die xMin] } {
      lappend edges west
    } elseif { [$box xMax] >= [$die xMax] } {
      lappend edges east
    } else {
      lappend edges inside
    }
  }
  set edges [lsort -unique $edges]
  if { [llength $edges] == 0 } {
    return unplaced
  }
  return [join $edges +]
}

# Read standard-cell utilization from a database, or "" if it can't be read
# Taps and ties count, fillers and decaps do not, as in the routed figure.
proc utilization_of { file } {
  if { ![file readable $file] } {
    return ""
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $file }] || [$db getChip] == "NULL" } {
    odb::dbDatabase_destroy $db
    return ""
  }
  set block [[$db getChip] getBlock]
  set scale [expr { double([$block getDbUnitsPerMicron]) }]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] / $scale * [$master getHeight] / $scale }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core [$block getCoreArea]
  set free_area [expr { [$core dx] / $scale * [$core dy] / $scale - $macro_area }]
  odb::dbDatabase_destroy $db
  if { $free_area <= 0.0 || $cell_area <= 0.0 } {
    return ""
  }
  return [expr { $cell_area / $free_area }]
}

# Targets of each level
array set utilization_target {acl_match 0.52 acl_renc 0.58}
set utilization_tolerance 0.03
set aspect_target [expr { 4.0 / 3.0 }]
set aspect_tolerance 0.01
set channel_limit 12.0
set slvt_limit 0.25
set latency_target 11

# Pin groups of each level, by pattern, with their edge
set apb_pins {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set pin_groups(acl_match) {{* south}}
set pin_groups(acl_renc) {{req_* west} {key_* east}}
set pin_groups(bosna_acl) [list {req_* west} {res_* west} {clk west} {rst_n west} \
                             [list $apb_pins north] {scan_* north}]

puts [format "targets: %-10s %-30s %-16s %-16s %s" level target value limit verdict]

foreach level {acl_match acl_renc bosna_acl} {
  set variable ODB_[string toupper $level]
  set file build/$level/results/asap7/$level/base/6_final.odb
  if { [info exists ::env($variable)] } {
    set file $::env($variable)
  }

  # Read the level's database
  puts "targets: reading $level from $file"
  if { ![file readable $file] } {
    report $level database "missing" "readable file" 0
    continue
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $file } message] || [$db getChip] == "NULL" } {
    report $level database "unreadable" "odb file" 0
    odb::dbDatabase_destroy $db
    continue
  }
  set block [[$db getChip] getBlock]
  if { [$block getName] != $level } {
    report $level database [$block getName] $level 0
    odb::dbDatabase_destroy $db
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Sum the areas and count the cells by threshold voltage
  # Utilization counts taps and ties as check_floorplan.tcl does. The SLVT
  # share counts only cells of LEF class CORE, because fillers, decaps, taps
  # and ties carry no logic and would lower the share.
  set cell_area 0.0
  set macro_area 0.0
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] == "CORE" } {
      incr logic_cells
      if { [string match *_ASAP7_75t_SL $name] } {
        incr slvt_cells
      }
    }
  }

  # Check utilization: standard cells over the core less the macros
  # The specification's figures are starting utilizations, so they are held
  # at the first placement. The routed figure is reported beside them.
  if { [info exists utilization_target($level)] } {
    set target $utilization_target($level)
    set limit [format "%.2f +- %.2f" $target $utilization_tolerance]
    set placed_file [file join [file dirname $file] 3_place.odb]
    set variable PLACED_[string toupper $level]
    if { [info exists ::env($variable)] } {
      set placed_file $::env($variable)
    }
    set placed_utilization [utilization_of $placed_file]
    if { $placed_utilization == "" } {
      report $level "utilization at placement" "unread" $limit 0
    } else {
      report $level "utilization at placement" [format %.3f $placed_utilization] $limit \
        [expr { abs($placed_utilization - $target) <= $utilization_tolerance }]
    }
    set free_area [expr { [microns [$core dx]] * [microns [$core dy]] - $macro_area }]
    if { $free_area <= 0.0 || $cell_area <= 0.0 } {
      report $level "utilization routed" "unread" "reported" 0
    } else {
      puts [format "targets: %-10s %-30s %-16s %-16s %s" $level "utilization routed" \
        [format %.3f [expr { $cell_area / $free_area }]] "reported" INFO]
    }
  }

  # Check the outline
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  report $level "outline rectangular" [format "%.2f x %.2f" $width $height] rectangle \
    [expr { [[$block getDieAreaPolygon] isRect] && $width > 0.0 && $height > 0.0 }]
  if { $level == "bosna_acl" } {
    set aspect [expr { $height > 0.0 ? $width / $height : 0.0 }]
    report $level "die aspect ratio" [format %.4f $aspect] [format "%.4f +- 1%%" $aspect_target] \
      [expr { abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance }]
  }

  # Check the channels between the top's partitions
  # Two partitions face each other across a channel when their spans overlap
  # on one axis and no other partition lies in the gap between them. The
  # channel width is that gap.
  if { $level == "bosna_acl" } {
    set partitions {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {acl_match acl_renc} } {
        lappend partitions $inst
      }
    }
    set widest -1.0
    set overlaps 0
    set channels 0
    foreach first $partitions {
      foreach second $partitions {
        if { $first == $second } {
          continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
        set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
        if { $overlap_x > 0 && $overlap_y > 0 } {
          if { [$first getName] < [$second getName] } {
            puts "targets: [$first getName] overlaps [$second getName]"
            incr overlaps
          }
          continue
        }
        if { $overlap_y > 0 && [$b xMin] >= [$a xMax] } {
          set gap [list [$a xMax] [expr { max([$a yMin], [$b yMin]) }] [$b xMin] [expr { min([$a yMax], [$b yMax]) }]]
          set side east
        } elseif { $overlap_x > 0 && [$b yMin] >= [$a yMax] } {
          set gap [list [expr { max([$a xMin], [$b xMin]) }] [$a yMax] [expr { min([$a xMax], [$b xMax]) }] [$b yMin]]
          set side north
        } else {
          continue
        }
        lassign $gap x_min y_min x_max y_max
        set blocked 0
        foreach other $partitions {
          set c [$other getBBox]
          if { $other != $first && $other != $second
               && [$c xMin] < $x_max && $x_min < [$c xMax] && [$c yMin] < $y_max && $y_min < [$c yMax] } {
            set blocked 1
          }
        }
        if { $blocked } {
          continue
        }
        set channel [microns [expr { $side == "east" ? $x_max - $x_min : $y_max - $y_min }]]
        puts [format "targets: channel %.2f um from %s %s to %s" $channel [$first getName] $side [$second getName]]
        incr channels
        set widest [expr { max($widest, $channel) }]
      }
    }
    if { [llength $partitions] != 5 } {
      report $level "channel width (um)" "[llength $partitions] blocks" "5 partitions" 0
    } elseif { $overlaps > 0 } {
      report $level "channel width (um)" "$overlaps overlaps" [format "at most %.1f" $channel_limit] 0
    } elseif { $channels == 0 } {
      report $level "channel width (um)" "no channel" [format "at most %.1f" $channel_limit] 0
    } else {
      report $level "channel width (um)" [format "%.2f widest" $widest] [format "at most %.1f" $channel_limit] \
        [expr { $widest <= $channel_limit }]
    }
  }

  # Check the pin edges, each pin against the first group that it matches
  array unset placed
  array unset total
  foreach group $pin_groups($level) {
    lassign $group patterns edge
    set placed($patterns) 0
    set total($patterns) 0
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    foreach group $pin_groups($level) {
      lassign $group patterns edge
      set matched 0
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set matched 1
        }
      }
      if { $matched } {
        incr total($patterns)
        set found [pin_edge $bterm]
        if { $found == $edge } {
          incr placed($patterns)
        } else {
          puts "targets: pin $name is on the $found edge, not $edge"
        }
        break
      }
    }
  }
  foreach group $pin_groups($level) {
    lassign $group patterns edge
    if { $patterns == "*" } {
      set label "pins, all signals"
    } elseif { [llength $patterns] > 1 } {
      set label "pins, APB"
    } else {
      set label "pins $patterns"
    }
    report $level $label "$placed($patterns) of $total($patterns)" "all $edge" \
      [expr { $total($patterns) > 0 && $placed($patterns) == $total($patterns) }]
  }

  # Check the SLVT share of the logic cells
  if { $logic_cells == 0 } {
    report $level "SLVT share" "no cells" [format "at most %.2f" $slvt_limit] 0
  } else {
    set share [expr { double($slvt_cells) / $logic_cells }]
    report $level "SLVT share" [format "%.3f of %d" $share $logic_cells] [format "at most %.2f" $slvt_limit] \
      [expr { $share <= $slvt_limit }]
  }

  odb::dbDatabase_destroy $db
}

# Read the latency figures of the bench
# A signoff report gives the figures of all runs; a bench log gives its
# FIGURE lines. Either way every run must take exactly the planned cycles.
set bench build/signoff/bosna_acl/report.json
if { [info exists ::env(BENCH)] } {
  set bench $::env(BENCH)
}
puts "targets: reading bench figures from $bench"
set latencies {}
if { [file readable $bench] } {
  set handle [open $bench]
  set text [read $handle]
  close $handle
  if { [string match *.json $bench] } {
    foreach figure {bench_min_latency_cycles bench_max_latency_cycles} {
      if { [regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $text -> value] && [string is double -strict $value] } {
        lappend latencies $value
      }
    }
    if { [llength $latencies] != 2 } {
      set latencies {}
    }
  } else {
    foreach {line value} [regexp -all -inline -line {^FIGURE latency_cycles (\S+)\s*$} $text] {
      if { [string is double -strict $value] } {
        lappend latencies $value
      } else {
        set latencies {}
        break
      }
    }
  }
}
if { ![file readable $bench] } {
  report bench "latency (cycles)" "missing" $latency_target 0
} elseif { [llength $latencies] == 0 } {
  report bench "latency (cycles)" "unread" $latency_target 0
} else {
  set shortest [tcl::mathfunc::min {*}$latencies]
  set longest [tcl::mathfunc::max {*}$latencies]
  set value [expr { $shortest == $longest ? [format %g $shortest] : [format "%g to %g" $shortest $longest] }]
  report bench "latency (cycles)" $value $latency_target \
    [expr { $shortest == $latency_target && $longest == $latency_target }]
}
puts "targets: throughput and the 13-cycle latency bound are goals of the sign-off configuration"

if { $failures > 0 } {
  puts "targets: FAILED, $failures misses"
  exit 1
}
puts "targets: passed"
