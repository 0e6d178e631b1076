source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

set insertion_limit 380.0
set skew_limit 60.0

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner

  # The limits hold for the tree as built, so the derates that the
  # constraints add for OCV are taken off. Kept, they would widen the skew
  # by a tenth of the insertion delay.
  unset_timing_derate

  set clock [get_clocks clk_core]
  if {[llength $clock] != 1} {
    error "no clock clk_core"
  }

  # SINKS
  # Spare flops have their clock pins tied off, and the listed ones are left
  # out of every sink below.
  set spares [spare_list]
  set spares_left_out {}
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fakeregfile_* [get_property $cell ref_name]] && ![spare_cell $cell]} {
      lappend flops $pin
    }
  }
  set srams {}
  foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
    if {![spare_cell $cell]} {
      lappend srams {*}[get_pins -of_objects $cell -filter "name == rclk || name == wclk"]
    }
  }

  # UNCLOCKED SINKS
  set unclocked {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] $srams] {
    if {[spare_pin $pin]} {
      continue
    }
    set names [lmap item [get_property $pin clocks] {get_name $item}]
    if {[llength $names] == 0 || ($pin in $srams && "clk_core" ni $names)} {
      lappend unclocked [get_full_name $pin]
    }
  }

  set bare [unannotated_nets [concat $flops $srams]]
  if {[llength $bare]} {
    error "[llength $bare] clock nets have no parasitics, for example [lindex $bare 0]"
  }

  # ARRIVALS
  # A query before the first update of timing can crash the timer, so a
  # report runs first.
  report_worst_slack -max
  set early {}
  set late {}
  foreach pin [concat $flops $srams] {
    set name [get_full_name $pin]
    set min_arrival [get_property $pin arrival_min_rise]
    set max_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]
        || abs($max_arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    lappend early [list $name $min_arrival]
    lappend late [list $name $max_arrival]
  }
  if {[llength $late] == 0} {
    error "no clk_core sink has an arrival"
  }
  set early [lsort -real -index 1 $early]
  set late [lsort -real -index 1 $late]
  set sram_names [lmap pin $srams {get_full_name $pin}]
  set sram_late [lsort -real [lmap item $late {
    if {[lindex $item 0] ni $sram_names} continue
    lindex $item 1
  }]]
  if {[llength $sram_late] == 0} {
    set sram_late {0 0}
  }

  lassign [lindex $early 0] earliest_pin minimum
  lassign [lindex $late end] latest_pin maximum
  set row [list $corner [llength $flops] [llength $srams] [llength $unclocked] \
    [format %.1f $minimum] [format %.1f $maximum] [format %.1f [expr {$maximum - $minimum}]] \
    [format %.1f [lindex $sram_late 0]] [format %.1f [lindex $sram_late end]] \
    $earliest_pin $latest_pin [lrange $unclocked 0 4]]
  if {[dict size $spares]} {
    lappend row [spare_row]
  }
  corner_row {*}$row
  exit 0
}

# CORNERS
set corners [setting CORNERS "SS TT FF"]
set expected_srams [setting SRAMS 16]
if {[catch {spare_list} spares]} {
  puts "CLOCK TREE FAIL: $spares"
  exit 1
}
if {[catch {run_corners [file normalize [info script]] $corners 1800} rows]} {
  puts "CLOCK TREE FAIL: $rows"
  exit 1
}

# LIMITS
set failures {}
set csv "corner,flop_pins,sram_pins,min_ps,max_ps,skew_ps,sram_min_ps,sram_max_ps,earliest_pin,latest_pin\n"
puts [format "%-6s %7s %6s %8s %8s %8s %10s %10s" corner flops srams min_ps max_ps skew_ps sram_min sram_max]
foreach row $rows {
  lassign $row corner flops srams unclocked minimum maximum skew sram_min sram_max earliest latest examples
  puts [format "%-6s %7d %6d %8.1f %8.1f %8.1f %10.1f %10.1f" $corner $flops $srams $minimum $maximum $skew $sram_min $sram_max]
  puts "       earliest $earliest, latest $latest"
  append csv [join [list $corner $flops $srams $minimum $maximum $skew $sram_min $sram_max $earliest $latest] ,] \n
  if {$unclocked > 0} {
    lappend failures "$unclocked sinks without clk_core at $corner (for example [join $examples {, }])"
  }
  if {$srams != 2 * $expected_srams} {
    lappend failures "$srams SRAM clock pins at $corner, expected [expr {2 * $expected_srams}]"
  }
  if {$flops == 0} {
    lappend failures "no clk_core flops at $corner"
  }
  if {$maximum > $insertion_limit} {
    lappend failures "insertion delay $maximum ps at $corner ($latest)"
  }
  if {$skew > $skew_limit} {
    lappend failures "skew $skew ps at $corner"
  }
}

if {[dict size $spares]} {
  lappend failures {*}[judge_spares $spares $rows]
}

set csv_file [setting CSV $project_dir/build/checks/clock_tree.csv]
file mkdir [file dirname $csv_file]
set handle [open $csv_file w]
puts -nonewline $handle $csv
close $handle

set worst_insertion [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 5}]]
set worst_skew [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 6}]]
set figures "insertion delay at most $worst_insertion ps (limit $insertion_limit), skew at most $worst_skew ps (limit $skew_limit) at [join $corners {, }]"
if {[llength $failures]} {
  puts "CLOCK TREE FAIL: [join $failures {; }]. $figures"
  exit 1
}
if {[dict size $spares]} {
  append figures ", [lindex $rows 0 end end] listed spare instances left out"
}
puts "CLOCK TREE PASS: $figures"
exit 0
