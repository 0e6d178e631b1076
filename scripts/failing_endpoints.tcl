source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Every endpoint with less slack than SLACK_MAX ps (default 0, the failing
# ones) in the mode that TIMING_MODE gives, at each corner in CORNERS (setup
# and hold), each with its worst slack and startpoint, put
# into the first class of CLASSES whose patterns match. CLASSES names a file
# with one {label start_pattern end_pattern} a line (Tcl regular expressions
# on the full names of the start and end points; the last class should match
# all). The worst path of each class at each corner and check is written in
# full to REPORTS/CORNER_MODE_CHECK_LABEL.rpt. An endpoint that no class
# matches fails the script.
proc read_classes {path} {
  set handle [open $path r]
  set classes {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      error "class line is not {label start_pattern end_pattern}: $line"
    }
    lappend classes $line
  }
  close $handle
  if {[llength $classes] == 0} {
    error "$path gives no class"
  }
  return $classes
}

proc class_of {classes start end} {
  foreach class $classes {
    lassign $class label start_pattern end_pattern
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $label
    }
  }
  return ""
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner
  report_worst_slack -max
  set classes [read_classes $::env(CLASSES)]
  set mode $::env(TIMING_MODE)
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max [expr {[setting SLACK_MAX 0] - 0.0001}] -sort_by_slack]
    set worst [dict create]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [format %.1f [get_property $path slack]]
      set label [class_of $classes $start $end]
      if {$label eq ""} {
        set label unclassified
      }
      corner_row $corner $mode $check $label $slack $start $end
      if {![dict exists $worst $label]} {
        dict set worst $label [list $start $end]
      }
    }
    dict for {label ends} $worst {
      lassign $ends start end
      set report [file join $::env(REPORTS) ${corner}_${mode}_${check}_${label}.rpt]
      set command [list report_checks -path_delay $delay -through [get_pins -quiet -of_objects \
        [get_cells -quiet $start]] -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      if {[llength [get_ports -quiet $start]] > 0} {
        set command [list report_checks -path_delay $delay -from [get_ports $start] -to $end \
          -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      } elseif {[llength [get_pins -quiet $start]] > 0} {
        set command [list report_checks -path_delay $delay -from [get_pins $start] -to $end \
          -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      }
      with_output_to_variable text {eval $command}
      set handle [open $report w]
      puts $handle $text
      close $handle
    }
    # Keep the row list from being empty when nothing fails.
    corner_row $corner $mode $check total [llength $paths] - -
  }
  exit 0
}

foreach name {CLASSES REPORTS TIMING_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAILING ENDPOINTS FAIL: $name must be given"
    exit 1
  }
}
file mkdir $::env(REPORTS)
if {[catch {run_corners [file normalize [info script]] [setting CORNERS "SS FF"] 3600} rows]} {
  puts "FAILING ENDPOINTS FAIL: $rows"
  exit 1
}
puts "corner\tmode\tcheck\tclass\tslack_ps\tstartpoint\tendpoint"
set unclassified 0
foreach row $rows {
  if {[lindex $row 3] eq "unclassified"} {
    incr unclassified
  }
  puts [join $row \t]
}
if {$unclassified} {
  puts "FAILING ENDPOINTS FAIL: $unclassified endpoints in no class"
  exit 1
}
puts "FAILING ENDPOINTS DONE: [llength $rows] rows"
exit 0
