# Instance changes of the rule-valid mask ECO

set limit 10.0
set report [expr { [info exists ::env(ECO_COUNT_REPORT)] ? [open $::env(ECO_COUNT_REPORT) w] : "" }]

# Print a line, and copy it into the report
proc say { line } {
  global report
  puts $line
  if { $report != "" } {
    puts $report $line
  }
}

foreach variable {ECO_FROZEN_ODB ECO_ODB} {
  if { ![info exists ::env($variable)] || ![file exists $::env($variable)] } {
    say "Count: FAIL no database in $variable"
    exit 1
  }
}

# Read both databases
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_ODB)
say "Count: frozen $::env(ECO_FROZEN_ODB)"
say "Count: ECO $::env(ECO_ODB)"

# List the cells of a database by name, fill, decap and taps apart
proc cells { db } {
  set logic [dict create]
  set physical 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      incr physical
      continue
    }
    dict set logic [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $logic $physical]
}
lassign [cells $frozen_db] frozen frozen_physical
lassign [cells $eco_db] eco eco_physical
if { [dict size $frozen] == 0 || [dict size $eco] == 0 } {
  say "Count: FAIL a database holds no cells"
  exit 1
}

# Compare them cell by cell
set counts [dict create added 0 removed 0 changed 0 moved 0]
set kinds [dict create]
dict for {name entry} $frozen {
  if { ![dict exists $eco $name] } {
    dict incr counts removed
    continue
  }
  lassign $entry master location orient
  lassign [dict get $eco $name] eco_master eco_location eco_orient
  if { $master != $eco_master } {
    dict incr counts changed
  }
  if { $location != $eco_location || $orient != $eco_orient } {
    dict incr counts moved
  }
}
dict for {name entry} $eco {
  if { ![dict exists $frozen $name] } {
    dict incr counts added
    set master [lindex $entry 0]
    if { ![string match u_valid.* $name] } {
      dict incr kinds "repair [regsub {_ASAP7.*} $master {}]"
    } elseif { [string match SDF* $master] } {
      dict incr kinds "mask flop"
    } elseif { [string match ICG* $master] } {
      dict incr kinds "mask clock gate"
    } elseif { [string match *.mask* $name] } {
      dict incr kinds "mask gate"
    } else {
      dict incr kinds "mask logic"
    }
  }
}

# Report
say [format "Count: %-34s %d" "frozen cells, no fill or taps" [dict size $frozen]]
say [format "Count: %-34s %d" "ECO cells, no fill or taps" [dict size $eco]]
dict for {kind count} $counts {
  say [format "Count: %-34s %d" "cells $kind" $count]
}
foreach kind [lsort [dict keys $kinds]] {
  say [format "Count: %-34s %d" "  added, $kind" [dict get $kinds $kind]]
}
say [format "Count: %-34s %d and %d" "fill, decap and taps, frozen and ECO" $frozen_physical $eco_physical]
set share [expr { 100.0 * ([dict get $counts moved] + [dict get $counts removed]) / [dict size $frozen] }]
say [format "Count: %-34s %.2f%% (limit %.0f%%)" "frozen cells moved or removed" $share $limit]
if { $share > $limit } {
  say "Count: FAIL more than $limit% of the frozen cells moved or were removed"
  exit 1
}
say "Count: passed"
if { $report != "" } {
  close $report
}
