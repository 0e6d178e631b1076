read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

puts "VIEWS phase liberty"
read_liberty $::env(VIEW_LIBERTY)

puts "VIEWS phase netlist"
read_verilog $::env(HOST_NETLIST)
link_design $::env(HOST)

# PINS
# Bit names of the block as the abstract and the timing model give them
set master [[ord::get_db] findMaster $::env(DESIGN)]
set lef_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$terminal getName] [string tolower [$terminal getIoType]]
}

set model [lindex [get_lib_cells */$::env(DESIGN)] 0]
set model_pins {}
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set model_pins [get_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set model_pins [get_name $port] [get_property $port direction]
  }
}
$ports finish

foreach {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    puts "VIEWS mismatch $name is in the abstract only"
  } elseif {[dict get $model_pins $name] ne $direction} {
    puts "VIEWS mismatch $name is $direction in the abstract and [dict get $model_pins $name] in the model"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists $lef_pins $name]} {
    puts "VIEWS mismatch $name is in the model only"
  }
}
puts "VIEWS pins abstract [dict size $lef_pins] model [dict size $model_pins]"

# ARCS
# Roles of the arcs that end on each pin, and the clock pin of each check or
# clock-to-output arc
proc bit_names {port} {
  if {$port eq "NULL"} {
    return {}
  }
  if {![$port is_bus]} {
    return [list [get_name $port]]
  }
  set names {}
  set members [$port member_iterator]
  while {[$members has_next]} {
    lappend names [get_name [$members next]]
  }
  $members finish
  return $names
}

set roles {}
set arc_clocks {}
set role_counts {}
foreach arc_set [$model timing_arc_sets] {
  set role [$arc_set role]
  dict incr role_counts $role
  set froms [bit_names [$arc_set from]]
  foreach to [bit_names [$arc_set to]] {
    dict lappend roles $to $role
    if {$role in {setup hold {Reg Clk to Q}}} {
      dict lappend arc_clocks $to {*}$froms
    }
  }
}
foreach {role count} $role_counts {
  puts "VIEWS arcs $count [string map {" " _} $role]"
}

set without {}
foreach {name direction} $model_pins {
  if {$direction eq "input" && [dict exists $roles $name] && "setup" in [dict get $roles $name]} {
    puts "VIEWS pin $name input setup [lsort -unique [dict get $arc_clocks $name]]"
  } elseif {$direction eq "output" && [dict exists $roles $name] && "Reg Clk to Q" in [dict get $roles $name]} {
    puts "VIEWS pin $name output clock_to_output [lsort -unique [dict get $arc_clocks $name]]"
  } elseif {[dict exists $roles $name]} {
    puts "VIEWS pin $name $direction other [lsort -unique [lmap role [dict get $roles $name] { string map {" " _} $role }]]"
  } else {
    puts "VIEWS pin $name $direction none"
  }
}

# CLOCKS
# The functional clocks as the func constraints define them, on the host
# ports that drive the block's clock pins
set constraints [open $::env(FUNC_SDC)]
set clocks {}
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> name period port]} {
    create_clock -name $name -period $period [get_ports $port]
    dict set clocks $port $name
  }
}
close $constraints
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]
}
puts "VIEWS clocks [dict values $clocks]"

# Ports without outside delay, each on the clock of the block's arcs, so
# that every path shows the block's own part of the cycle
foreach port [get_ports *] {
  set name [get_name $port]
  if {[dict exists $clocks $name] || ![dict exists $arc_clocks $name]} {
    continue
  }
  foreach clock_pin [lsort -unique [dict get $arc_clocks $name]] {
    if {![dict exists $clocks $clock_pin]} {
      continue
    }
    set clock [dict get $clocks $clock_pin]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
}

puts "VIEWS phase timing"
report_checks -path_delay max -group_path_count 2 -format full_clock -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock -digits 1
foreach side {max min} check {setup hold} {
  puts "VIEWS slack $check [sta::format_time [sta::worst_slack_cmd $side] 3] [sta::format_time [sta::total_negative_slack_cmd $side] 3]"
}

# Worst path into and out of the block for each check, with zero delay
# outside, so each slack is the cycle less what the block itself takes
foreach side {max min} check {setup hold} {
  foreach direction {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "VIEWS worst $check $direction none"
      continue
    }
    set path [lindex $paths 0]
    set port [expr {$direction eq "from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    puts "VIEWS worst $check $direction [format %.3f [get_property $path slack]] [get_full_name $port]"
  }
}
