source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# The repair constraints leave scan_en free, so the timer passes the clock
# through every gate and times both inputs of each scan flop.
set ::env(TIMING_MODE) repair

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner

  # Listed spare flops, whose clock and scan inputs are tied off, are left out.
  set spares [spare_list]
  set spares_left_out {}
  set flops [lmap cell [get_cells -filter "ref_name =~ SDFH*"] {
    if {[spare_cell $cell]} continue
    set cell
  }]
  if {[llength $flops] == 0} {
    error "no scan flops"
  }
  set scan_inputs [get_pins -of_objects $flops -filter "name == SI"]

  # UNCLOCKED FLOPS
  set unclocked {}
  foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }

  set bare [unannotated_nets $scan_inputs]
  if {[llength $bare]} {
    error "[llength $bare] shift nets have no parasitics, for example [lindex $bare 0]"
  }

  # SHIFT PATHS
  # A query before the first update of timing can crash the timer, so a
  # report runs first. An SI pin without slack is on no timed path.
  report_worst_slack -max
  set untimed {}
  set setup {}
  set hold {}
  foreach pin $scan_inputs {
    set name [get_full_name $pin]
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]
        || abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
      lappend untimed $name
      continue
    }
    lappend setup [list $name $setup_slack]
    lappend hold [list $name $hold_slack]
  }
  set setup [lsort -real -index 1 $setup]
  set hold [lsort -real -index 1 $hold]
  set setup_negative 0
  set hold_negative 0
  foreach item $setup {
    if {[lindex $item 1] < 0} {
      incr setup_negative
    }
  }
  foreach item $hold {
    if {[lindex $item 1] < 0} {
      incr hold_negative
    }
  }
  if {[llength $setup] == 0} {
    set setup {{none 0}}
    set hold {{none 0}}
  }

  set row [list $corner [llength $flops] [llength $unclocked] [llength $untimed] \
    {*}[lindex $setup 0] $setup_negative {*}[lindex $hold 0] $hold_negative \
    [lrange [concat $unclocked $untimed] 0 4]]
  if {[dict size $spares]} {
    lappend row [spare_row]
  }
  corner_row {*}$row
  exit 0
}

# CORNERS
set corners [setting CORNERS "SS FF"]
if {[catch {spare_list} spares]} {
  puts "SCAN TIMING FAIL: $spares"
  exit 1
}
if {[catch {run_corners [file normalize [info script]] $corners 1800} rows]} {
  puts "SCAN TIMING FAIL: $rows"
  exit 1
}

# VERDICT
set failures {}
puts [format "%-6s %7s %9s %7s %10s %9s %10s %9s" corner flops unclocked untimed setup_ps negative hold_ps negative]
foreach row $rows {
  lassign $row corner flops unclocked untimed setup_pin setup setup_negative hold_pin hold hold_negative examples
  puts [format "%-6s %7d %9d %7d %10.1f %9d %10.1f %9d" $corner $flops $unclocked $untimed $setup \
    $setup_negative $hold $hold_negative]
  puts "       worst setup at $setup_pin, worst hold at $hold_pin"
  if {$unclocked > 0 || $untimed > 0} {
    lappend failures "$unclocked scan flops without a clock and $untimed untimed shift paths at $corner\
      (for example [join $examples {, }])"
  }
  if {$setup_negative > 0} {
    lappend failures "$setup_negative shift paths miss setup at $corner, worst [format %.1f $setup] ps at $setup_pin"
  }
  if {$hold_negative > 0} {
    lappend failures "$hold_negative shift paths miss hold at $corner, worst [format %.1f $hold] ps at $hold_pin"
  }
}

if {[dict size $spares]} {
  lappend failures {*}[judge_spares $spares $rows]
}

set worst_setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 5}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 8}]]
set figures "worst shift slack [format %.1f $worst_setup] ps setup and [format %.1f $worst_hold] ps hold at [join $corners {, }]"
if {[llength $failures]} {
  puts "SCAN TIMING FAIL: [join $failures {; }]. $figures"
  exit 1
}
if {[dict size $spares]} {
  append figures ", [lindex $rows 0 end end] listed spare instances left out"
}
puts "SCAN TIMING PASS: [lindex $rows 0 1] scan flops clocked, $figures"
exit 0
