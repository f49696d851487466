# Spoiled copy of the ECO database for the count check

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSpacing]

# Move every eighth logic cell by ten sites
set count 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { [incr count] % 8 == 0 } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + 10 * $site }] $y
    incr moved
  }
}
puts "Spoil: $moved of $count cells moved by ten sites"
write_db $::env(OUT)
