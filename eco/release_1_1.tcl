source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set report_dir $::env(REPORTS_DIR)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# START
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
source $eco_dir/free_space.tcl
index_free_space $block

proc net_names { insts } {
  set names [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Nets whose pins changed lose their wires and are routed again from the
# global routes of the incremental session.
proc route_again { block names } {
  foreach name $names {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

proc report_slack { stage } {
  puts "ECO: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# FUNCTIONAL CHANGE
# The change table's cells are placed in table order, each next to the cells
# that it joins, so that a cell that is fed by new cells follows them.
global_route -start_incremental
set displaced {}
source $eco_dir/change.tcl
foreach inst $change_insts {
  lassign [connected_centre $inst {}] x y
  lappend displaced {*}[place_in_free_space $block $inst $x $y]
}

# SPARES
source $eco_dir/spares.tcl
foreach inst $spare_insts {
  set_dont_touch [get_cells [$inst getName]]
}
lappend displaced {*}$spare_displaced
global_connect

set touched [net_names [concat $change_insts $spare_insts]]
puts "ECO: [llength $touched] nets to route"
route_again $block $touched

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_change.spef
read_spef $::env(RESULTS_DIR)/6_eco_change.spef
report_slack "after the change"
report_checks -path_delay max -through [get_pins eco_read_4/Y] -format full_clock_expanded -digits 1 > $report_dir/6_eco_busy_path.rpt

# REPAIR
# Cells of the start database keep their masters: only new cells are sized
# and only new or changed nets are buffered. The spares are held as well.
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if { $inst != "NULL" && ![fill_master [$inst getMaster]] } {
    $inst setDoNotTouch 1
  }
}
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
global_route -start_incremental
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
# The hold margin is set just under zero, so that the repair pads only paths
# that miss hold and not the start's paths that meet it narrowly.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin -0.001 -verbose

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_repair $name] } {
    lappend repaired $inst
    lassign [connected_centre $inst [$inst getLocation]] x y
    lappend displaced {*}[place_in_free_space $block $inst $x $y]
  } elseif { [dict get $before_repair $name] != [[$inst getMaster] getName] } {
    lappend repaired $inst
  }
}
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 0
  }
}
global_connect
puts "ECO: repair added or resized [llength $repaired] cells"
route_again $block [net_names $repaired]

# FILL
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RECORD
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] && [lrange [dict get $start_insts $name] 1 end] != "[$inst getLocation] [$inst getOrient]" } {
    incr moved
  }
}
set handle [open $report_dir/6_eco_displaced.txt w]
puts $handle [join [lsort $displaced] \n]
close $handle
puts "ECO: [llength $displaced] fill cells displaced, $moved start cells moved"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_eco_after.spef
report_slack "after repair"
report_checks -path_delay max -through [get_pins eco_read_4/Y] -format full_clock_expanded -digits 1 \
  > $report_dir/6_eco_busy_path_after.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
