set block [ord::get_db_block]

# CLOCK DOMAINS
# Walks from a clock pin back through clock gates, buffers and inverters to
# the port that drives it.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  switch [clock_port [$inst findITerm CLK]] {
    clk_core { lappend core_flops $flop }
    clk_cfg { lappend cfg_flops $flop }
    default { error "Scan flop [$inst getName] has no clock from clk_core or clk_cfg." }
  }
}

# CHAIN ORDER
# Splits flops into equal groups along x. Within a chain, the groups are
# columns walked up and down in turn, so that an even number of columns
# starts and ends the chain at the south edge.
proc split_by_x { flops groups } {
  set flops [lsort -integer -index 1 $flops]
  set parts {}
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $flops] / $groups }]
    set last [expr { ($group + 1) * [llength $flops] / $groups - 1 }]
    lappend parts [lrange $flops $first $last]
  }
  return $parts
}

proc snake { flops columns } {
  set order {}
  set column 0
  foreach part [split_by_x $flops $columns] {
    set direction [expr { $column % 2 ? "-decreasing" : "-increasing" }]
    lappend order {*}[lsort -integer -index 2 $direction $part]
    incr column
  }
  return $order
}

set chains [lmap part [split_by_x $core_flops 8] { snake $part 4 }]
lappend chains [snake $cfg_flops 2]

# STITCHING
# SDFH has only QN, so every stage inverts and the chain passes QN to the
# next SI. Each scan port gets its own buffer, placed at the port.
proc port_buffer { port_name input_net output_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master [string map {[ "" ] ""} $port_name]_buffer]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tclock"
set index 0
foreach chain $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set link [odb::dbNet_create $block "scan_in_${index}_link"]
  port_buffer "scan_in\[$index\]" $scan_in $link
  set length 0
  set previous ""
  set position 0
  foreach flop $chain {
    lassign $flop inst x y
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "scan_link_${index}_$position"]
      [$inst findITerm QN] connect $link
    }
    if { $previous != "" } {
      set length [expr { $length + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2]) }]
    }
    set previous $flop
    set clock [expr { $index < 8 ? "clk_core" : "clk_cfg" }]
    puts $order_file "$index\t$position\t[string map {\\ ""} [$inst getName]]\t$clock"
    incr position
  }

  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  port_buffer "scan_out\[$index\]" $link $scan_out
  puts [format "Scan chain %d: %d flops, %.0f um between flops" $index [llength $chain] \
    [ord::dbu_to_microns $length]]
  incr index
}
close $order_file
