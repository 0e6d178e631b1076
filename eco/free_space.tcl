# Release 1.0's free space is filled, so a new cell can stand only where fill
# is taken out. The free space of each row is kept as a list of intervals that
# fill covers, and a placed cell takes its interval out of that list and
# removes only the fill cells that it overlaps. No other cell moves.

# FREE SPACE INDEX
proc fill_master { master } {
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern [$master getName]] } {
      return 1
    }
  }
  return 0
}

proc index_free_space { block } {
  set ::free_fill [dict create]
  set ::free_intervals [dict create]
  set ::row_orient [dict create]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  foreach row [$block getRows] {
    dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  set spans [dict create]
  foreach inst [$block getInsts] {
    if { ![fill_master [$inst getMaster]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    dict lappend ::free_fill $y [list $x [expr { $x + $width }] [$inst getName]]
    dict lappend spans $y [list $x [expr { $x + $width }]]
  }

  # Abutting fill cells merge into one interval.
  dict for {y row_spans} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span low high
      if { [llength $merged] > 0 && [lindex $merged end 1] == $low } {
        lset merged end 1 $high
      } else {
        lappend merged [list $low $high]
      }
    }
    dict set ::free_intervals $y $merged
  }
}

# PLACEMENT
# The nearest spot, by Manhattan distance from the target to the cell's lower
# left corner, where the cell fits inside one free interval on the site grid.
proc nearest_free_spot { target_x target_y width } {
  set best {}
  set best_distance 0
  dict for {y intervals} $::free_intervals {
    set dy [expr { abs($y - $target_y) }]
    if { [llength $best] > 0 && $dy >= $best_distance } {
      continue
    }
    foreach interval $intervals {
      lassign $interval low high
      if { $high - $low < $width } {
        continue
      }
      set x [expr { min(max($target_x, $low), $high - $width) }]
      set x [expr { $low + (($x - $low) / $::site_width) * $::site_width }]
      set distance [expr { $dy + abs($x - $target_x) }]
      if { [llength $best] == 0 || $distance < $best_distance } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if { [llength $best] == 0 } {
    error "No free space of width $width for a new cell."
  }
  return $best
}

proc take_free_space { block x y width } {
  set high [expr { $x + $width }]
  set kept {}
  foreach interval [dict get $::free_intervals $y] {
    lassign $interval low top
    if { $top <= $x || $low >= $high } {
      lappend kept $interval
      continue
    }
    if { $low < $x } {
      lappend kept [list $low $x]
    }
    if { $top > $high } {
      lappend kept [list $high $top]
    }
  }
  dict set ::free_intervals $y $kept

  set remaining {}
  set removed {}
  foreach fill [dict get $::free_fill $y] {
    lassign $fill low top name
    if { $top <= $x || $low >= $high } {
      lappend remaining $fill
      continue
    }
    odb::dbInst_destroy [$block findInst $name]
    lappend removed $name
  }
  dict set ::free_fill $y $remaining
  return $removed
}

# Places a new cell at the free spot nearest to the target (database units)
# and returns the names of the fill cells that it displaced.
proc place_in_free_space { block inst target_x target_y } {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_free_spot $target_x $target_y $width] x y
  set removed [take_free_space $block $x $y $width]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

# Mean of the places of the cells that the instance joins: the driver of
# each input's net and the loads of each output's net, where placed. With none
# placed yet, the default.
proc connected_centre { inst default } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set input [expr { [$iterm getIoType] == "INPUT" }]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst || ![$other_inst isPlaced] } {
        continue
      }
      if { $input && [$other getIoType] != "OUTPUT" } {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return $default
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
