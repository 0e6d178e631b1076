set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set vt_flavors [setting VT_FLAVORS "LVT SLVT"]

# LIBRARIES
# The register file has a typical view only, which serves every corner.
proc corner_libraries {corner} {
  set library_dir $::platform_dir/lib/NLDM
  set libraries {}
  foreach flavor $::vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavor $corner library in $library_dir, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }
  lappend libraries $library_dir/fakeregfile_128x64.lib
  return $libraries
}

# SPEF is one file for every corner, or corner=file pairs.
proc corner_spef {corner} {
  set spef [setting SPEF]
  if {[llength $spef] == 1 && ![string match *=* $spef]} {
    return $spef
  }
  foreach pair $spef {
    lassign [split $pair =] name file
    if {$name eq $corner} {
      return $file
    }
  }
  error "SPEF names no file for corner $corner"
}

# LAYOUT
# A DEF needs the kit's LEF, and a netlist (.v) serves where the timer cannot
# read a layout.
proc load_corner {corner} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }

  set layout [setting LAYOUT]
  if {![file exists $layout]} {
    error "no layout $layout"
  }
  switch -glob $layout {
    *.def {
      read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
      foreach flavor $::vt_flavors {
        set tag [dict get {LVT L RVT R SLVT SL SRAM SRAM} $flavor]
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
      }
      read_lef $::platform_dir/lef/fakeregfile_128x64.lef
      read_def $layout
    }
    *.odb {
      read_db $layout
    }
    *.v {
      read_verilog $layout
      link_design [setting DESIGN ostrich_rwe]
    }
    default {
      error "LAYOUT must be a .def, .odb or .v file: $layout"
    }
  }

  set spef [corner_spef $corner]
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_spef $spef

  # Port budgets count from the mean clock arrival once the tree is built.
  # Without this flag they count from an ideal edge, and every port path is
  # off by the insertion delay.
  set ::clock_tree_built 1
  set ::env(TIMING_MODE) [setting TIMING_MODE func]
  read_sdc [setting SDC $::project_dir/constraints/ostrich_rwe.sdc]
  set_propagated_clock [all_clocks]
}

# CORNER SESSIONS
# Each corner is timed in a session of its own, because with several corners
# in one session the timer mixes their clock latencies. The script runs itself
# once a corner with CORNER set, and prints its figures on lines that begin
# with "ROW ". A session that fails, times out or prints no row fails the check.
proc run_corners {script corners seconds} {
  set rows {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set status [catch {
      exec timeout $seconds [info nameofexecutable] -no_splash -exit $script 2>@1
    } output]
    unset ::env(CORNER)
    set found {}
    foreach line [split $output \n] {
      if {[string match "ROW *" $line]} {
        lappend found [string range $line 4 end]
      }
    }
    if {$status || [llength $found] == 0} {
      set messages [lsearch -all -inline -not -regexp [split $output \n] {^\[(INFO|WARNING)|^read }]
      puts "Corner $corner did not finish. Its last lines:"
      puts [join [lrange $messages end-9 end] \n]
      return -code error "corner $corner did not finish"
    }
    lappend rows {*}$found
  }
  return $rows
}

# Names of the nets at these pins whose driver, a cell pin or an input port,
# has no parasitics, because a SPEF of another layout would otherwise pass
# with wire delays of zero.
proc unannotated_nets {pins} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [lrange [split $report \n] 1 end] {
    dict set missing [string trim $line] 1
  }
  set nets {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set names {}
  dict for {name net} $nets {
    set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      if {[dict exists $missing [get_full_name $driver]]} {
        lappend names $name
      }
    }
  }
  return $names
}

# SPARE CELLS
# The ECO lists its spare gates, spare flops and their tie cells in a
# tab-separated view. A check leaves out the instances that the list names and
# no others, so every line must parse and every name must be in the layout.
set spare_header [join {instance master type x_um y_um orient} \t]
set spare_orientations {R0 R90 R180 R270 MX MY MXR90 MYR90 N S E W FN FS FE FW}

proc read_spares {path} {
  if {[catch {
    set handle [open $path r]
    set text [read $handle]
    close $handle
  } message]} {
    error "cannot read spare list $path: $message"
  }
  if {[string index $text end] eq "\n"} {
    set text [string range $text 0 end-1]
  }

  set spares [dict create]
  set header 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {!$header} {
      if {$line ne $::spare_header} {
        error "spare list $path line $number is not the header \"[string map {\t { }} $::spare_header]\": $line"
      }
      set header 1
      continue
    }
    if {$line eq ""} {
      error "spare list $path line $number is empty"
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "spare list $path line $number has [llength $fields] fields, expected 6: $line"
    }
    foreach field $fields {
      if {![regexp {^\S+$} $field]} {
        error "spare list $path line $number has an empty field or a space: $line"
      }
    }
    lassign $fields instance master type x y orient
    foreach value [list $x $y] {
      if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
        error "spare list $path line $number has no location in um: $line"
      }
    }
    if {$orient ni $::spare_orientations} {
      error "spare list $path line $number has an unknown orientation $orient"
    }
    if {[dict exists $spares $instance]} {
      error "spare list $path line $number repeats instance $instance"
    }
    dict set spares $instance $master
  }
  if {!$header} {
    error "spare list $path has no header line"
  }
  if {[dict size $spares] == 0} {
    error "spare list $path lists no instance"
  }
  return $spares
}

# Instances of the spare list named in SPARES, or none when it is not set
proc spare_list {} {
  if {![info exists ::env(SPARES)] || $::env(SPARES) eq ""} {
    return {}
  }
  return [read_spares $::env(SPARES)]
}

# Whether a cell, or the cell of a pin, is on the list in spares. Each listed
# cell that a check meets is kept in spares_left_out.
proc spare_cell {cell} {
  if {[dict size $::spares] == 0} {
    return 0
  }
  set name [get_full_name $cell]
  if {![dict exists $::spares $name]} {
    return 0
  }
  dict set ::spares_left_out $name 1
  return 1
}

proc spare_pin {pin} {
  if {[dict size $::spares] == 0} {
    return 0
  }
  return [spare_cell [get_cells -of_objects $pin]]
}

# Listed instances looked up in the loaded layout by their exact names. The
# corner's row ends with the count found, the names missing, the names whose
# master differs from the list's, and how many the check left out.
proc spare_row {} {
  set found 0
  set missing {}
  set mismatched {}
  dict for {name master} $::spares {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      lappend missing $name
      continue
    }
    incr found
    set layout_master [get_property $instance ref_name]
    if {$layout_master ne $master} {
      lappend mismatched "$name is $layout_master"
    }
  }
  return [list $found [lrange $missing 0 4] [llength $missing] [lrange $mismatched 0 4] [llength $mismatched] \
    [dict size $::spares_left_out]]
}

# Prints the spare figures of each corner and returns their failures.
proc judge_spares {spares rows} {
  set failures {}
  foreach row $rows {
    set corner [lindex $row 0]
    lassign [lindex $row end] found missing missing_count mismatched mismatched_count left_out
    puts "       spares at $corner: $left_out left out, $found of [dict size $spares] listed instances\
      found in the layout"
    if {$missing_count > 0} {
      lappend failures "$missing_count listed spare instances are not in the layout at $corner\
        ([join $missing {, }])"
    }
    if {$mismatched_count > 0} {
      lappend failures "$mismatched_count listed spare instances have another master at $corner\
        ([join $mismatched {, }])"
    }
  }
  return $failures
}

proc corner_row {args} {
  puts "ROW [list {*}$args]"
}
