source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Clock arrival at the gated groups that release 2.0's clock tree is designed
# for (specification, section Release 2.0), at each corner in CORNERS: every
# clock gate whose name matches a pattern of GATES (default: the binding
# gate's copies and the lanes' X, B1 and B2 gates), with the arrival at its clock
# pin and the earliest, mean and latest arrival at the register clock pins
# that it drives through the tree, and the same over every clk_core register.
# Each lane's B1 group less its X group, and B2 less B1, are given as the
# difference of their mean arrivals. A gate without
# registers, or a pin without an arrival, fails the script.
proc branch_sinks {pin {through_gates 0}} {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV)} $master] || ($through_gates && [regexp {^ICG} $master])} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[branch_sinks $output $through_gates]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks $load
    }
  }
  return $sinks
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "pin [get_full_name $pin] has no arrival"
  }
  return $value
}

proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner
  unset_timing_derate
  report_worst_slack -max
  set patterns [setting GATES {u_config.u_active_gate.u_icg* g_lane*.u_lane.u_gate_x.u_icg g_lane*.u_lane.u_gate_b1.u_icg
    g_lane*.u_lane.u_gate_b2.u_icg}]
  set registers [branch_sinks [get_ports clk_core] 1]
  corner_row $corner clk_core_registers - {*}[spread $registers]
  set means {}
  foreach pattern $patterns {
    set gates [get_cells -quiet $pattern]
    if {[llength $gates] == 0} {
      error "no gate matches $pattern"
    }
    set names {}
    foreach gate $gates {
      lappend names [get_full_name $gate]
    }
    foreach gate [lsort -dictionary $names] {
      set sinks [branch_sinks [get_pins $gate/GCLK]]
      if {[llength $sinks] == 0} {
        error "gate $gate drives no register"
      }
      set figures [spread $sinks]
      corner_row $corner $gate [format %.1f [arrival [get_pins $gate/CLK]]] {*}$figures
      dict set means $gate [lindex $figures 2]
    }
  }
  foreach lane {0 1 2 3} {
    foreach {later earlier} {b1 x b2 b1} {
      set late "g_lane\[$lane\].u_lane.u_gate_$later.u_icg"
      set early "g_lane\[$lane\].u_lane.u_gate_$earlier.u_icg"
      if {[dict exists $means $late] && [dict exists $means $early]} {
        corner_row $corner "lane $lane [string toupper $later] less [string toupper $earlier]" - - - \
          [format %.1f [expr {[dict get $means $late] - [dict get $means $early]}]] -
      }
    }
  }
  exit 0
}

if {[catch {run_corners [file normalize [info script]] [setting CORNERS "SS FF"] 1800} rows]} {
  puts "GATED GROUPS FAIL: $rows"
  exit 1
}
puts "corner\tgroup\tgate_clock_ps\tregisters\tearliest_ps\tmean_ps\tlatest_ps"
foreach row $rows {
  puts [join $row \t]
}
puts "GATED GROUPS DONE: [llength $rows] rows"
exit 0
