source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Sinks of one clock net (LEAF): their count, earliest and latest arrival,
# the skew between them and the worst slew at their clock pins, at each corner.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner
  unset_timing_derate

  set net [get_nets $::env(LEAF)]
  if {[llength $net] != 1} {
    error "no net $::env(LEAF)"
  }
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $sinks] == 0} {
    error "net $::env(LEAF) has no sinks"
  }
  set bare [unannotated_nets $sinks]
  if {[llength $bare]} {
    error "[llength $bare] clock nets have no parasitics, for example [lindex $bare 0]"
  }

  # A query before the first update of timing can crash the timer, so a
  # report runs first.
  report_worst_slack -max
  set arrivals {}
  set slews {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slew]} {
      error "sink [get_full_name $pin] has no arrival or slew"
    }
    lappend arrivals $arrival
    lappend slews $slew
  }
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  corner_row $corner [llength $sinks] [format %.1f $minimum] [format %.1f $maximum] \
    [format %.1f [expr {$maximum - $minimum}]] [format %.1f [tcl::mathfunc::max {*}$slews]]
  exit 0
}

if {![info exists ::env(LEAF)]} {
  puts "CLOCK LEAF FAIL: no LEAF given"
  exit 1
}
if {[catch {run_corners [file normalize [info script]] [setting CORNERS "SS FF"] 1800} rows]} {
  puts "CLOCK LEAF FAIL: $rows"
  exit 1
}
puts "corner,sinks,min_ps,max_ps,skew_ps,max_slew_ps"
foreach row $rows {
  puts [join $row ,]
}
exit 0
