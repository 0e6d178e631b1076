# PIN SLOTS
# Slots are every other routing track of a layer along one edge, between two
# coordinates in um. A track is left out where a supply strap on the same
# layer, or a macro that obstructs the layer at that edge, would stop the
# wire from the pin into the core, and within any interval of avoid (pairs
# of database units).
proc edge_slots { edge layer_name from to { avoid {} } } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr { $edge == "north" || $edge == "south" }]
  set tracks [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set clearance [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]

  set blocked $avoid
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] == $layer } {
          lappend blocked [expr { $vertical ? [$wire xMin] : [$wire yMin] }] \
            [expr { $vertical ? [$wire xMax] : [$wire yMax] }]
        }
      }
    }
  }
  set depth [dict get [dict create \
    west [expr { [$core xMin] + 10 }] east [expr { [$core xMax] - 10 }] \
    south [expr { [$core yMin] + 10 }] north [expr { [$core yMax] - 10 }]] $edge]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { ![$master isBlock] || ($vertical ? ($depth < [$box yMin] || $depth > [$box yMax]) \
                                          : ($depth < [$box xMin] || $depth > [$box xMax])) } {
      continue
    }
    foreach obstruction [$master getObstructions] {
      if { [$obstruction getTechLayer] == $layer } {
        lappend blocked [expr { $vertical ? [$box xMin] : [$box yMin] }] \
          [expr { $vertical ? [$box xMax] : [$box yMax] }]
        break
      }
    }
  }

  set slots {}
  set index 0
  foreach track $tracks {
    if { $track < [ord::microns_to_dbu $from] || $track > [ord::microns_to_dbu $to] || [incr index] % 2 } {
      continue
    }
    set free 1
    foreach {low high} $blocked {
      if { $track > $low - $clearance && $track < $high + $clearance } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend slots [list $track $layer_name]
    }
  }
  return $slots
}

# SRAM pin channels that open on the north or south core edge, as pairs of x
# in database units.
proc channel_gaps { edge } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && (($edge == "north" && [$box yMax] == [$core yMax])
                                         || ($edge == "south" && [$box yMin] == [$core yMin])) } {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if { [lindex $right 0] - [lindex $left 1] > [ord::microns_to_dbu 1.0] } {
      lappend gaps [lindex $left 1] [lindex $right 0]
    }
  }
  return $gaps
}

proc place_one { edge pin layer_name position } {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  set length 0.3
  switch $edge {
    west { set location [list [expr { [ord::dbu_to_microns [$die xMin]] + $length / 2 }] $position] }
    east { set location [list [expr { [ord::dbu_to_microns [$die xMax]] - $length / 2 }] $position] }
    south { set location [list $position [expr { [ord::dbu_to_microns [$die yMin]] + $length / 2 }]] }
    north { set location [list $position [expr { [ord::dbu_to_microns [$die yMax]] - $length / 2 }]] }
  }
  set size [expr { $edge == "west" || $edge == "east" ? [list $length $width] : [list $width $length] }]
  place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
}

# Spreads pins, in the given order, evenly over the slots of one edge.
proc place_edge { edge pins slots } {
  set slots [lsort -integer -index 0 $slots]
  if { [llength $pins] > [llength $slots] } {
    error "[llength $pins] pins for [llength $slots] slots on the $edge edge."
  }
  set step [expr { double([llength $slots]) / [llength $pins] }]
  set layers [dict create]
  foreach slot $slots {
    dict incr layers [lindex $slot 1]
  }
  puts "Pins: [llength $pins] on the $edge edge, slots $layers"
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr { int(($index + 0.5) * $step) }]] track layer_name
    place_one $edge $pin $layer_name [ord::dbu_to_microns $track]
    incr index
  }
}

# Places one pin on the free slot nearest to a position and returns the
# slots that are left.
proc place_near { edge pin position slots } {
  set nearest [lindex [lsort -real -index 1 [lmap slot $slots {
    list $slot [expr { abs([ord::dbu_to_microns [lindex $slot 0]] - $position) }]
  }]] 0 0]
  place_one $edge $pin [lindex $nearest 1] [ord::dbu_to_microns [lindex $nearest 0]]
  return [lsearch -all -inline -not -exact $slots $nearest]
}

proc bus { name msb lsb } {
  set bits {}
  for { set bit $lsb } { $bit <= $msb } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center [expr { ($core_left + $core_right) / 2 }]

# WEST EDGE
# Pixel blocks in and fetch requests out. Pixel p of a block feeds bank p,
# so the pixels of the south banks (0 to 7) enter low and those of the north
# banks high, with the fetch port and the pixel handshake between them. M4
# is usable only between the SRAM rows, M6 along the whole edge.
set west [concat [bus pixel_data 511 0] fetch_valid fetch_ready [bus fetch_data 63 0] \
  pixel_valid pixel_ready [bus pixel_data 1023 512]]
place_edge west $west [concat \
  [edge_slots west M4 $core_bottom $core_top] \
  [edge_slots west M6 $core_bottom $core_top]]

# NORTH EDGE
# Landmarks, the register port and the interrupt, over the west half. Their
# wires run south over the SRAMs to the band. The pin channels stay clear,
# because the read data pins at their north end already fill the tracks.
set north [concat landmark_valid landmark_ready landmark_last [bus landmark_class 1 0] \
  [bus landmark_data 31 0] irq clk_cfg rst_cfg_n cfg_req cfg_ack cfg_write [bus cfg_addr 7 0] \
  [bus cfg_wdata 31 0] [bus cfg_rdata 31 0]]
set channels [channel_gaps north]
place_edge north $north [concat \
  [edge_slots north M5 $core_left $center $channels] \
  [edge_slots north M7 $core_left $center $channels]]

# EAST EDGE
# Quads out, over the middle four fifths of the edge beside the output queue.
set low [expr { $core_bottom + 0.1 * ($core_top - $core_bottom) }]
set high [expr { $core_top - 0.1 * ($core_top - $core_bottom) }]
set east [concat quad_valid quad_ready quad_last [bus quad_flags 1 0] [bus quad_data 127 0]]
place_edge east $east [concat [edge_slots east M4 $low $high] [edge_slots east M6 $low $high]]

# SOUTH EDGE
# The core clock at the center, with its reset, the scan enable and the
# clk_cfg chain beside it. Core chain k is stitched in the k-th eighth of the
# core from west to east, so its ends sit at the two sides of that eighth.
place_near south clk_core $center [edge_slots south M7 [expr { $center - 4 }] [expr { $center + 4 }]]

set slots [edge_slots south M5 $core_left $core_right]
set slots [place_near south rst_core_n [expr { $center - 3 }] $slots]
set slots [place_near south scan_en [expr { $center + 3 }] $slots]
set slots [place_near south {scan_in[8]} [expr { $center - 6 }] $slots]
set slots [place_near south {scan_out[8]} [expr { $center + 6 }] $slots]
set eighth [expr { ($core_right - $core_left) / 8 }]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set slots [place_near south "scan_in\[$chain\]" [expr { $core_left + ($chain + 0.1) * $eighth }] $slots]
  set slots [place_near south "scan_out\[$chain\]" [expr { $core_left + ($chain + 0.9) * $eighth }] $slots]
}

# FLOORPLAN VIEW
write_def $::env(RESULTS_DIR)/2_floorplan.def
