# Spoiled copy of a placed match partition
#
# openroad -exit -no_init scripts/spoil_floorplan.tcl with ODB and OUT set.
# Turns one mirrored SRAM to R0, shifts the M5 tracks off one SRAM's pins,
# moves one key pin to the north edge and cuts one scan chain, so that
# check_floorplan.tcl must fail on the copy four times.

read_db $::env(ODB)
set block [ord::get_db_block]

# Unmirror the first mirrored SRAM
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] == "MY" } {
    puts "spoil_floorplan: turning [$inst getName] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Shift the M5 tracks off the pins of the first SRAM
# The pins are 36 nm wide, so an origin 6 nm short of them leaves them
# between two tracks.
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] origin count step
set sram ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram $inst
    break
  }
}
set pin_box [[$sram findITerm "rd_out\[0\]"] getBBox]
set origin [expr { ([$pin_box xMin] - round(0.006 * [$block getDbUnitsPerMicron])) % $step }]
set patterns_y {}
for { set index 0 } { $index < [$grid getNumGridPatternsY] } { incr index } {
  lappend patterns_y [$grid getGridPatternY $index]
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m5]
$grid addGridPatternX $origin $count $step
foreach pattern $patterns_y {
  $grid addGridPatternY {*}$pattern
}
puts "spoil_floorplan: M5 tracks moved off the pins of [$sram getName]"

# Move key_valid to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm key_valid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set x_min [$shape xMin]
set x_max [$shape xMax]
set height [expr { [$shape yMax] - [$shape yMin] }]
foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin $layer $x_min [expr { [$die yMax] - $height }] $x_max [$die yMax]
puts "spoil_floorplan: moved key_valid to the north edge"

# Cut a scan chain by tying one scan input to its own data input
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm D] getNet]
    puts "spoil_floorplan: cut the scan chain at [$inst getName]"
    break
  }
}

write_db $::env(OUT)
