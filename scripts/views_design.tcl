# CORNERS
# Every corner takes the register file's single typical view.
set view_corners {slow typ fast}

proc read_routed_design {} {
  define_corners {*}$::view_corners
  foreach corner $::view_corners variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }

  puts "VIEWS phase netlist"
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN)

  puts "VIEWS phase parasitics"
  read_spef $::env(VIEW_SPEF)
  report_unannotated_loads
}

# Drivers without parasitics, and those of them whose net has a load
proc report_unannotated_loads {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set drivers 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr drivers
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net]])} {
      lappend loaded $name
    }
  }
  puts "VIEWS unannotated $drivers [llength $loaded] [lrange $loaded 0 4]"
}

proc report_corner_slacks {} {
  foreach corner $::view_corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 3]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]
      puts "VIEWS slack $corner $check $worst $total"
    }
  }
}

# WRITTEN CONSTRAINTS
# Each corner holds its own copy of the register file's library, so the timer
# writes the SRAM derates once for each. The copies are dropped, and a
# header gives the mode and the units.
proc write_mode_sdc {mode path} {
  write_sdc -no_timestamp -digits 4 $path.raw
  set input [open $path.raw]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  file delete $path.raw

  set output [open $path w]
  puts $output "# Constraints of mode $mode, written by the timer from the routed design."
  puts $output "# Times are in ps and capacitances in fF, as in the kit's libraries."
  puts $output "set_units -time ps -capacitance fF"
  set derates {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {$line in $derates} {
        continue
      }
      lappend derates $line
    }
    puts $output $line
  }
  close $output
}
