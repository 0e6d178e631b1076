source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Sign-off holds scan_en by case analysis in both modes, and the repair
# constraints exclude it from setup, so its own timing is checked here at the
# shift clocks with the case analysis taken off.
set ::env(TIMING_MODE) shift

# Slew, limit and slack of every pin of one net, as the limit report gives them
proc slew_rows {net} {
  set pin_count [llength [get_pins -of_objects $net]]
  with_output_to_variable report {
    report_check_types -max_slew -net $net -max_count [expr {$pin_count + 2}] -digits 3
  }
  set rows {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
          -> pin limit slew slack]} {
      lappend rows [list $pin $slew $limit $slack]
    } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
              && ![regexp {^-+$} $line]} {
      error "unparsed slew report line for net [get_full_name $net]: $line"
    }
  }
  return $rows
}

# Instances from the port to a load, with their cell and place in um
proc load_path {load} {
  set steps {}
  set net_name [lindex [dict get $::loads $load] 1]
  while {$net_name ne ""} {
    lassign [dict get $::nets $net_name] - driver cell input
    if {$driver eq ""} {
      break
    }
    set step "$driver $cell"
    set instance [$::block findInst $driver]
    if {$instance ne "NULL"} {
      lassign [$instance getLocation] x y
      append step [format " (%.2f, %.2f)" [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    }
    set steps [linsert $steps 0 $step]
    set net_name $input
  }
  return [join [concat scan_en $steps [list $load]] " > "]
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_corner $corner

  set port [get_ports scan_en]
  if {[llength $port] != 1} {
    error "no port scan_en"
  }
  foreach name {test_budget cfg_outside} {
    if {![info exists ::$name]} {
      error "the constraints set no $name"
    }
  }
  unset_case_analysis $port

  # LAUNCH
  # The constraints launch scan_en from clk_core alone, so the SE pins of the
  # clk_cfg chain would see only the crossing bound. It is launched from
  # clk_cfg too, with the same test budget, and the crossed pairs are false,
  # so that every SE pin gets a setup and a hold check against its own clock.
  set_input_delay -max $::test_budget {*}$::cfg_outside -add_delay $port
  set_input_delay -min 0 {*}$::cfg_outside -add_delay $port
  set_false_path -from [get_clocks clk_core] -through $port -to [get_clocks clk_cfg]
  set_false_path -from [get_clocks clk_cfg] -through $port -to [get_clocks clk_core]

  # TREE
  # Buffers and inverters are followed from the port, and every other input
  # pin reached is a load. Each net keeps its driver, the driver's input net,
  # its inversion and its depth, so that a load's path can be named. Spare
  # flops have their scan enable tied off, and a listed instance is no load
  # and no SE pin of the checks below.
  set spares [spare_list]
  set spares_left_out {}
  set root [get_nets -of_objects $port]
  if {[llength $root] != 1} {
    error "port scan_en drives no net"
  }
  set nets [dict create [get_full_name $root] [list $root {} {} {} 0 0]]
  set frontier [list $root]
  set buffers {}
  set buffer_inputs {}
  set loads {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net_name [get_full_name $net]
    lassign [dict get $nets $net_name] - - - - inversion depth
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      set inverter [get_property $library_cell is_inverter]
      if {![get_property $library_cell is_buffer] && !$inverter} {
        if {![spare_cell $cell]} {
          dict set loads [get_full_name $pin] [list $pin $net_name $inversion]
        }
        continue
      }
      lappend buffers $cell
      lappend buffer_inputs $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] == 0 || [dict exists $nets [get_full_name $next]]} {
          continue
        }
        dict set nets [get_full_name $next] [list $next [get_full_name $cell] [get_property $cell ref_name] \
          $net_name [expr {$inversion ^ $inverter}] [expr {$depth + 1}]]
        lappend frontier $next
      }
    }
  }
  set depth [tcl::mathfunc::max {*}[lmap item [dict values $nets] {lindex $item 5}]]

  # LOADS
  # Every SE pin of a scan flop or clock gate must be a load of the tree and
  # see scan_en itself, not its complement.
  set flops [lmap cell [get_cells -filter "ref_name =~ SDFH*"] {
    if {[spare_cell $cell]} continue
    set cell
  }]
  set gates [lmap cell [get_cells -filter "ref_name =~ ICG*"] {
    if {[spare_cell $cell]} continue
    set cell
  }]
  if {[llength $flops] == 0} {
    error "no scan flops"
  }
  set flops_on_tree 0
  set gates_on_tree 0
  set off_tree {}
  set inverted {}
  set enables {}
  foreach pin [get_pins -of_objects [concat $flops $gates] -filter "name == SE"] {
    set name [get_full_name $pin]
    dict set enables $name 1
    if {![dict exists $loads $name]} {
      lappend off_tree $name
      continue
    }
    if {[lindex [dict get $loads $name] 2]} {
      lappend inverted $name
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates_on_tree
    } else {
      incr flops_on_tree
    }
  }
  set other_loads [lmap name [dict keys $loads] {
    if {[dict exists $enables $name]} continue
    set name
  }]

  set bare [unannotated_nets [concat [lmap item [dict values $loads] {lindex $item 0}] $buffer_inputs]]
  if {[llength $bare]} {
    error "[llength $bare] scan_en nets have no parasitics, for example [lindex $bare 0]"
  }

  # SLACK
  # A query before the first update of timing can crash the timer, so a
  # report runs first.
  report_worst_slack -max
  set untimed {}
  set setup {}
  set hold {}
  dict for {name item} $loads {
    set pin [lindex $item 0]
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
  set setup_negative [lmap item $setup {
    if {[lindex $item 1] >= 0} break
    set item
  }]
  set hold_negative [lmap item $hold {
    if {[lindex $item 1] >= 0} break
    set item
  }]
  if {[llength $setup] == 0} {
    set setup {{none 0}}
    set hold {{none 0}}
  }

  # SLEW
  # Every pin of every net of the tree, the port included, must show a slew
  # under its limit.
  set slews {}
  set unlimited {}
  dict for {net_name item} $nets {
    set net [lindex $item 0]
    set found {}
    foreach row [slew_rows $net] {
      dict set found [lindex $row 0] 1
      lappend slews $row
    }
    foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {![dict exists $found [get_full_name $pin]]} {
        lappend unlimited [get_full_name $pin]
      }
    }
  }
  set slews [lsort -real -index 3 $slews]
  set slew_violations [lmap row $slews {
    if {[lindex $row 3] >= 0} break
    set row
  }]
  set worst_slew [lindex [lsort -real -decreasing -index 1 $slews] 0]
  if {[llength $worst_slew] == 0} {
    set worst_slew {none 0 0 0}
  }

  # FAILING PINS
  # Each named with the path that drives it, so that the layout can be mended.
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set failing {}
  foreach item [lrange $setup_negative 0 4] {
    lappend failing [list [lindex $item 0] "setup [format %.1f [lindex $item 1]] ps" [load_path [lindex $item 0]]]
  }
  foreach item [lrange $hold_negative 0 4] {
    lappend failing [list [lindex $item 0] "hold [format %.1f [lindex $item 1]] ps" [load_path [lindex $item 0]]]
  }
  foreach row [lrange $slew_violations 0 4] {
    lassign $row pin slew limit
    set reason "slew [format %.1f $slew] ps over [format %.1f $limit] ps"
    if {[dict exists $loads $pin]} {
      lappend failing [list $pin $reason [load_path $pin]]
    } else {
      lappend failing [list $pin $reason {}]
    }
  }
  foreach name [lrange $inverted 0 4] {
    lappend failing [list $name "sees scan_en inverted" [load_path $name]]
  }

  set examples [dict create off $off_tree inverted $inverted untimed $untimed \
    setup [lmap item $setup_negative {lindex $item 0}] hold [lmap item $hold_negative {lindex $item 0}] \
    slew [lmap row $slew_violations {lindex $row 0}] unlimited $unlimited other $other_loads]
  dict for {kind names} $examples {
    dict set examples $kind [lrange $names 0 4]
  }
  set row [list $corner $flops_on_tree $gates_on_tree [llength $buffers] $depth [llength $other_loads] \
    [llength $off_tree] [llength $inverted] [llength $untimed] \
    {*}[lindex $setup 0] [llength $setup_negative] {*}[lindex $hold 0] [llength $hold_negative] \
    {*}[lrange $worst_slew 0 2] [llength $slew_violations] [llength $unlimited] $examples $failing]
  if {[dict size $spares]} {
    lappend row [spare_row]
  }
  corner_row {*}$row
  exit 0
}

# CORNERS
set corners [setting CORNERS "SS FF"]
if {[catch {spare_list} spares]} {
  puts "SCAN ENABLE FAIL: $spares"
  exit 1
}
if {[catch {run_corners [file normalize [info script]] $corners 1800} rows]} {
  puts "SCAN ENABLE FAIL: $rows"
  exit 1
}

# VERDICT
set failures {}
puts [format "%-6s %6s %5s %4s %7s %10s %8s %9s %8s %8s %8s %5s" \
  corner flops gates off untimed setup_ps negative hold_ps negative slew_ps limit_ps over]
foreach row $rows {
  lassign $row corner flops gates buffers depth other off inverted untimed setup_pin setup setup_negative \
    hold_pin hold hold_negative slew_pin slew limit slew_over unlimited examples failing
  puts [format "%-6s %6d %5d %4d %7d %10.1f %8d %9.1f %8d %8.1f %8.1f %5d" $corner $flops $gates $off \
    $untimed $setup $setup_negative $hold $hold_negative $slew $limit $slew_over]
  puts "       $buffers buffers and inverters, at most $depth deep, $other other loads"
  puts "       worst setup at $setup_pin, worst hold at $hold_pin, worst slew at $slew_pin"
  if {$other > 0} {
    puts "       other loads: [join [dict get $examples other] {, }]"
  }
  foreach item $failing {
    lassign $item pin reason path
    puts "       $pin: $reason"
    if {$path ne ""} {
      puts "         driven through $path"
    }
  }

  set named [dict map {kind names} $examples {join $names {, }}]
  if {$off > 0} {
    lappend failures "$off SE pins not driven from scan_en at $corner ([dict get $named off])"
  }
  if {$inverted > 0} {
    lappend failures "$inverted SE pins see scan_en inverted at $corner ([dict get $named inverted])"
  }
  if {$untimed > 0} {
    lappend failures "$untimed untimed scan_en loads at $corner ([dict get $named untimed])"
  }
  if {$setup_negative > 0} {
    lappend failures "$setup_negative scan_en loads miss setup at $corner, worst [format %.1f $setup] ps\
      ([dict get $named setup])"
  }
  if {$hold_negative > 0} {
    lappend failures "$hold_negative scan_en loads miss hold at $corner, worst [format %.1f $hold] ps\
      ([dict get $named hold])"
  }
  if {$slew_over > 0} {
    lappend failures "$slew_over scan_en tree pins over their slew limit at $corner, worst\
      [format %.1f $slew] ps against [format %.1f $limit] ps ([dict get $named slew])"
  }
  if {$unlimited > 0} {
    lappend failures "$unlimited scan_en tree pins without a slew limit at $corner ([dict get $named unlimited])"
  }
}

if {[dict size $spares]} {
  lappend failures {*}[judge_spares $spares $rows]
}

set worst_setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 10}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 13}]]
set worst_slew [lindex [lsort -real -decreasing -index 16 $rows] 0]
set figures "worst slack [format %.1f $worst_setup] ps setup and [format %.1f $worst_hold] ps hold,\
  worst slew [format %.1f [lindex $worst_slew 16]] ps against [format %.1f [lindex $worst_slew 17]] ps\
  at [join $corners {, }]"
if {[llength $failures]} {
  puts "SCAN ENABLE FAIL: [join $failures {; }]. $figures"
  exit 1
}
if {[dict size $spares]} {
  append figures ", [lindex $rows 0 end end] listed spare instances left out"
}
puts "SCAN ENABLE PASS: [lindex $rows 0 1] scan flops and [lindex $rows 0 2] clock gates on scan_en, $figures"
exit 0
