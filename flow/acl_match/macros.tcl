# Slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set ram [[ord::get_db] findMaster $::env(SLICE_RAM)]
set ram_width [expr { double([$ram getWidth]) / $dbu }]
set ram_height [expr { double([$ram getHeight]) / $dbu }]
set site_width 0.054

# Columns on the site grid
# All SRAM pins are on its left edge. Columns 0 and 2 are mirrored, so that
# each pair of columns faces its channel. The middle strip lies between
# columns 1 and 2, whose backs face it.
set channel $::env(CHANNEL_WIDTH)
set east_x [expr { floor(($width - $ram_width) / $site_width) * $site_width }]
set column_x [list \
  0.0 \
  [expr { round(($ram_width + $channel) / $site_width) * $site_width }] \
  [expr { floor(($east_x - $channel - $ram_width) / $site_width) * $site_width }] \
  $east_x]
set column_orient {MY R0 MY R0}

# Rows in two flipped and unflipped pairs
# Rows 0 and 2 are flipped, so that rows 0 and 1 put their read pins side by
# side at the SRAMs' common edge, as do rows 2 and 3. The pair and half AND
# levels meet there, and each half word then crosses the SRAM beside the strip
# on M6. The read-to-write wiring stays inside each row. Flipped, the pins fall
# half an M4 pitch off the tracks, so flipped rows stand 0.024 um off the
# others. The north row sits flush with the edge.
set flipped_orient {R180 MX R180 MX}
set row_flipped {1 0 1 0}
set track_offset 0.024
set row_y [list \
  $track_offset \
  [expr { $ram_height + 2 * $track_offset }] \
  [expr { $height - 2 * $ram_height - $track_offset }] \
  [expr { $height - $ram_height }]]

# Place slice s
# The key enters at the south edge, bits 47:0 at the west channel's mouth and
# bits 95:48 at the east one, and is registered there. Slices 0 to 7 therefore
# face the west channel and slices 8 to 15 the east one, a facing pair to a
# row, so each slice's six address wires run up its own channel only.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SLICE_RAM) } {
    continue
  }
  if { ![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice] } {
    utl::error FLW 901 "SRAM [$inst getName] belongs to no slice"
  }
  set column [expr { 2 * ($slice / 8) + $slice % 2 }]
  set row [expr { ($slice % 8) / 2 }]
  set orient [lindex $column_orient $column]
  if { [lindex $row_flipped $row] } {
    set orient [lindex $flipped_orient $column]
  }
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Slice %2d SRAM: column %d row %d %s" $slice $column $row [$inst getName]]
}

# Remove the row on the south edge
# Its ground rail would lie on the die edge, where the grid cannot drop vias to
# it, and the SRAMs fill most of it anyway.
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] == 0 } {
    puts "Removing row [$row getName] on the south edge"
    odb::dbRow_destroy $row
  }
}
