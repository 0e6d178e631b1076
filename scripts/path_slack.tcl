source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Worst setup and hold slack of named paths at each corner, in the mode that
# TIMING_MODE gives. PATHS names a file with one {label kind names} a line, where kind is to
# or from (pins), through_to (pins: through, then to), or leaf_to and
# leaf_from (a clock net: the paths to or from every cell that it clocks).
# Every name must match.
proc named_pins {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
      error "no pin $name"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc leaf_cells {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "no net $name"
  }
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
}

proc worst_path {kind names delay} {
  switch $kind {
    leaf_to {
      set paths [find_timing_paths -path_delay $delay -to [leaf_cells $names]]
    }
    leaf_from {
      set paths [find_timing_paths -path_delay $delay -from [leaf_cells $names]]
    }
    to {
      set paths [find_timing_paths -path_delay $delay -to [named_pins $names]]
    }
    from {
      set paths [find_timing_paths -path_delay $delay -from [named_pins $names]]
    }
    through_to {
      set paths [find_timing_paths -path_delay $delay -through [named_pins [lindex $names 0]] \
        -to [named_pins [lindex $names 1]]]
    }
    default {
      error "kind $kind is not to, from or through_to"
    }
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner

  # A query before the first update of timing can crash the timer, so a
  # report runs first.
  report_worst_slack -max
  set handle [open $::env(PATHS) r]
  set specs [split [string trim [read $handle]] \n]
  close $handle
  foreach spec $specs {
    if {[string index $spec 0] eq "#"} {
      continue
    }
    lassign $spec label kind names
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $kind $names $delay]
      if {[llength $worst] == 0} {
        corner_row $corner $::env(TIMING_MODE) $label $check none - -
      } else {
        corner_row $corner $::env(TIMING_MODE) $label $check {*}$worst
      }
    }
  }
  exit 0
}

if {![info exists ::env(PATHS)] || ![file readable $::env(PATHS)] || ![info exists ::env(TIMING_MODE)]} {
  puts "PATH SLACK FAIL: a readable PATHS file and TIMING_MODE must be given"
  exit 1
}
if {[catch {run_corners [file normalize [info script]] [setting CORNERS "SS FF"] 1800} rows]} {
  puts "PATH SLACK FAIL: $rows"
  exit 1
}
set failed 0
puts "corner\tmode\tpath\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach row $rows {
  lassign $row corner mode label check slack
  if {$slack ne "none" && $slack < 0} {
    incr failed
  }
  puts [join $row \t]
}
if {$failed} {
  puts "PATH SLACK FAIL: $failed paths with negative slack"
  exit 1
}
puts "PATH SLACK PASS: [llength $rows] rows, none negative"
exit 0
