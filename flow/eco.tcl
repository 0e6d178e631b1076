source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# SNAPSHOT
# Each net's pins are noted, so that only nets whose pins change or move
# lose their wires.
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins $block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

# REPAIR
# The routed design is the first place where SLVT may be used, so the swap
# spends it only on paths that still miss.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Sign-off wants a buffer between every switching input port and the logic.
# A setup repair that rebuffers a port's net can leave logic on it beside the
# buffer (landmark_valid on the 666 ps grade), so such a net is given a
# buffer at the port ahead of the repair, which then sizes it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { $logic } {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    puts "ECO: input port [$bterm getName] given a buffer."
    incr port_buffers
  }
}

# The setup repair keeps 20 ps in hand. Without it the repair stops at zero,
# and the gate enable from landmark_valid ended the ECO at +2.9 ps.
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
unset ::env(SETUP_SLACK_MARGIN)
repair_timing_helper -hold

# Cells that kept their master and place are locked while the new and resized
# ones are legalized, so that the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $places $name]
       && [dict get $places $name] == "[[$inst getMaster] getName] [$inst getLocation]" } {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# The nets that the route stage left in a violation are routed again, with
# every net that has a pin within 3 um of the violation, since the router's
# leftover knots do not open by routing on from the same wires (on one grade
# run two SRAM read data nets kept three end-of-line markers through the
# route stage and a rerouting of those two nets alone).
set knotted [dict create]
set knots {}
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $route_drc] } {
  set report [open $route_drc]
  foreach line [split [read $report] "\n"] {
    if { [regexp {^\s*srcs:} $line] } {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        dict set knotted [string map {\\ {}} $name] 1
      }
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x0 y0 x1 y1] } {
      lappend knots [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
}
set reach [expr { 3.0 * [$block getDbUnitsPerMicron] }]
set units [$block getDbUnitsPerMicron]
if { [llength $knots] > 0 } {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set box [$iterm getBBox]
      foreach knot $knots {
        lassign $knot x0 y0 x1 y1
        if { [$box xMax] >= $x0 * $units - $reach && [$box xMin] <= $x1 * $units + $reach
             && [$box yMax] >= $y0 * $units - $reach && [$box yMin] <= $y1 * $units + $reach } {
          dict set knotted [$net getName] 1
        }
      }
    }
  }
}
puts "ECO: [llength $knots] violations left by the route stage, [dict size $knotted] nets on or near them routed again."

set after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || (![dict exists $knotted $name] && [dict exists $before $name]
                            && [dict get $before $name] == [dict get $after $name]) } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route again."
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The routed database is replaced, so that the finishing stage takes the
# repaired design.
write_db $::env(RESULTS_DIR)/5_route.odb
