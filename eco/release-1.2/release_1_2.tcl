source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc cell_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

proc report_slack { stage } {
  puts "ECO: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# START
set start_cells [cell_snapshot $block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_start.spef
read_spef $::env(RESULTS_DIR)/6_eco_start.spef
report_slack "before the change"

# CHANGE TABLE
proc split_pin { reference } {
  set slash [string last / $reference]
  return [list [string range $reference 0 [expr { $slash - 1 }]] [string range $reference [expr { $slash + 1 }] end]]
}

proc start_iterm { block reference } {
  lassign [split_pin $reference] inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "Change table: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "Change table: no pin $pin_name on $inst_name."
  }
  return $iterm
}

set change_rows {}
set handle [open $::env(ECO_CHANGE_TABLE)]
while { [gets $handle line] >= 0 } {
  if { [string trim $line] == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 4 } {
    error "Change table: not four fields: $line"
  }
  lappend change_rows $fields
}
close $handle

# Every pin reference names the net of release 1.1's database, so all are
# resolved before the first connection changes.
set start_nets [dict create]
set new_nets [dict create]
foreach row $change_rows {
  foreach connection [concat [split [lindex $row 3] " "] [list [lindex $row 3]]] {
    set reference [lindex [split $connection =] end]
    if { [string match pin:* $reference] } {
      set net [[start_iterm $block [string range $reference 4 end]] getNet]
      if { $net == "NULL" } {
        error "Change table: $reference is on no net."
      }
      dict set start_nets $reference $net
    } elseif { [string match net:* $reference] } {
      dict set new_nets $reference 1
    }
  }
}
# The incremental session starts before the first change, so that the global
# router sees every net that the table adds or touches.
global_route -start_incremental
foreach reference [dict keys $new_nets] {
  if { [$block findNet [string range $reference 4 end]] != "NULL" } {
    error "Change table: the new net $reference exists already."
  }
  dict set new_nets $reference [odb::dbNet_create $block [string range $reference 4 end]]
}

proc change_net { reference } {
  if { [dict exists $::start_nets $reference] } {
    return [dict get $::start_nets $reference]
  }
  if { [dict exists $::new_nets $reference] } {
    return [dict get $::new_nets $reference]
  }
  error "Change table: cannot read connection $reference"
}

# APPLY
set touched [dict create]
# The spares, and cells that the start's repair held, are marked do-not-touch.
# The mark is lifted for the one connection and put back.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if { $net != "NULL" } {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  $inst setDoNotTouch $held
}

set spares_used {}
set pins_moved 0
set pins_cut 0
foreach row $change_rows {
  lassign $row kind name master connections
  switch -- $kind {
    spare {
      set inst [$block findInst $name]
      if { $inst == "NULL" || ![string match spare_* $name] } {
        error "Change table: $name is no spare of the layout."
      }
      if { [[$inst getMaster] getName] != $master } {
        error "Change table: $name is a [[$inst getMaster] getName], not a $master."
      }
      foreach connection [split $connections " "] {
        lassign [split $connection =] pin reference
        set iterm [$inst findITerm $pin]
        if { $iterm == "NULL" } {
          error "Change table: no pin $pin on $master."
        }
        reconnect $iterm [change_net $reference]
      }
      lappend spares_used $name
    }
    move {
      reconnect [start_iterm $block $name] [change_net $connections]
      incr pins_moved
    }
    cut {
      reconnect [start_iterm $block $name] NULL
      incr pins_cut
    }
    default {
      error "Change table: unknown kind $kind."
    }
  }
}

# A spare input that the table left on a tie net would still hold the gate
# off, so every input of a used spare must have been given a connection.
foreach name $spares_used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ($net == "NULL" || [string match spare_*_tielo*_net [$net getName]]) } {
      error "Change table: $name/[[$iterm getMTerm] getName] is left unconnected or tied."
    }
  }
}

# Nets left with no pin are removed with their wires.
set removed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend removed_nets $name
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $spares_used] spares used, [dict size $new_nets] nets added, $pins_moved pins moved, $pins_cut cut, [llength $removed_nets] nets removed ([join $removed_nets {, }])"

# ROUTE
# Only the nets whose pins changed lose their wires, and the router fits them
# in among the wires that stay.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
set handle [open $report_dir/6_eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "ECO: [dict size $touched] nets routed again"

# CELLS
# A metal-only change keeps every cell of the start with its master and place.
set end_cells [cell_snapshot $block]
set changed 0
foreach name [dict keys $start_cells] {
  if { ![dict exists $end_cells $name] || [dict get $end_cells $name] != [dict get $start_cells $name] } {
    puts "ECO: cell $name changed"
    incr changed
  }
}
if { $changed != 0 || [dict size $end_cells] != [dict size $start_cells] } {
  error "ECO: $changed start cells changed and [dict size $end_cells] cells against [dict size $start_cells]."
}
puts "ECO: [dict size $end_cells] cells, none added, removed, moved or resized"

# TIMING
# The new paths: into the new bit, into irq, the read data of bits 4 and 0,
# and out of the new bit.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_eco_after.spef
report_slack "after the change"
foreach {label endpoint} {
  idle_write spare_10_08_sdff/D
  irq u_config.irq$_DFF_P_/D
  read_4 u_config.xfer_rdata\[4\]$_DFF_P_/D
  read_0 u_config.xfer_rdata\[0\]$_DFF_P_/D
} {
  report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded -digits 1 \
    > $report_dir/6_eco_path_${label}_max.rpt
  report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded -digits 1 \
    > $report_dir/6_eco_path_${label}_min.rpt
}
report_checks -path_delay max -from [get_pins spare_10_08_sdff/CLK] -format full_clock_expanded -digits 1 \
  > $report_dir/6_eco_path_idle_out_max.rpt
report_checks -path_delay min -from [get_pins spare_10_08_sdff/CLK] -format full_clock_expanded -digits 1 \
  > $report_dir/6_eco_path_idle_out_min.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
