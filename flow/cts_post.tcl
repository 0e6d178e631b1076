set block [ord::get_db_block]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Port at the root of a clock net, or "" behind a clock gate or other logic.
proc ungated_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

# SRAM LEAF BUFFERS
# Each SRAM clock pin (25 fF, about a register leaf's load) gets a leaf
# buffer of its own on the input net of the nearest ungated clk_core leaf, so
# the pin sees the same depth of tree as the registers around it. The buffer
# is a BUFx12f, which drives that load in about the delay of a register leaf.
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [output_net $inst]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set drives_flops 1
      break
    }
  }
  if { $drives_flops && [ungated_root [input_net $inst]] == "clk_core" } {
    lappend leaves $inst
  }
}

set added 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == "" || $distance < $best_distance } {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "clkbuf_sram_$added"]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $nearest]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "Clock tree: $added SRAM leaf buffers added beside [llength $leaves] ungated clk_core leaves."

# CONFIGURATION CLOCK
# The tree builder may leave a clock of few registers without a tree. The
# register port then gets one buffer at its root.
set cfg_net [[$block findBTerm clk_cfg] getNet]
foreach iterm [$cfg_net getITerms] {
  if { [[$iterm getMTerm] getName] == "CLK" } {
    insert_buffer -net [$cfg_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clkbuf_cfg_root -net_name clknet_cfg_root
    break
  }
}

# TRUNK RULE
# Nets of the tree that drive only clock buffers take double spacing. The
# kit's width tables allow no double width (M4 goes from 24 to 120 nm), so
# the width stays at the minimum.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
        set buffers_only 0
      }
    }
  }
  if { $loads > 0 && $buffers_only } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "Clock tree: $trunk trunk nets on double spacing."

# PORT BUDGETS AND REPAIR
# The SDC is read again with the tree in place, so that port delays count
# from the mean clock arrival. scan_en stays free in this constraint set, so
# shift paths through the clock gates get hold repair too.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner
}
