# SRAM FIELD
# Banks 0 to 7 form the south row and banks 8 to 15 the north row, from west
# to east, each row flush with its core edge. In each row the banks pair up
# around a pin channel: the even bank is mirrored so that its pins face east,
# the odd bank faces west, and pairs stand back to back. The north row is
# also flipped, so that every macro has its clock, enable and address pins
# toward the band between the rows.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 16 } {
  error "Expected 16 SRAMs, found [llength $srams]."
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [ord::microns_to_dbu 8.0]

# M5 TRACK PHASE
# The macro's M4 supply stripes end 24 nm short of its signal pins. An access
# via on an M5 track that crosses a pin near its outer edge brings its M4
# enclosure within spacing of a stripe, which the router cannot clear. Each
# macro therefore moves east a site at a time until the nearest M5 track runs
# 2 to 8 nm outside its pin edge, in the channel.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr { [lindex $tracks 1] - $track_origin }]
proc clear_of_tracks { x pins_east width origin pitch } {
  set edge [expr { $pins_east ? $x + $width : $x }]
  set below [expr { ($edge - $origin) % $pitch }]
  set gap [expr { $pins_east ? $pitch - $below : $below }]
  return [expr { $gap >= 2 && $gap <= 8 }]
}

set columns {}
set x [$core xMin]
for { set pair 0 } { $pair < 4 } { incr pair } {
  while { ![clear_of_tracks $x 1 $width $track_origin $track_pitch] } {
    incr x $site
  }
  lappend columns $x
  set x [expr { $x + (($width + $channel + $site - 1) / $site) * $site }]
  while { ![clear_of_tracks $x 0 $width $track_origin $track_pitch] } {
    incr x $site
  }
  lappend columns $x
  set x [expr { $x + (($width + $site - 1) / $site) * $site }]
}

set orientations {{MY R0} {R180 MX}}
for { set bank 0 } { $bank < 16 } { incr bank } {
  set name [lindex $srams $bank]
  set row [expr { $bank / 8 }]
  set column [expr { $bank % 8 }]
  set x [lindex $columns $column]
  set y [expr { $row == 0 ? [$core yMin] : [$core yMax] - $height }]
  set orientation [lindex $orientations $row [expr { $column % 2 }]]
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
