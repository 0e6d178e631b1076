# CLOCK GATE COPIES
# The grade's PRE_CTS_TCL: the SRAM clock pins are set aside as for every
# layout (cts_pre.tcl), then the gates named below are copied.
# A clock gate whose branch is deep sits early in the tree, since the tree
# builder balances the gated branch against the rest: the binding gate,
# u_config.u_active_gate, clocks 1,136 registers through three levels of
# buffers, so its clock pin is about 142 ps ahead of the registers and its
# enable from landmark_valid misses (run record "Release 2.0 timing at
# 666 ps"). Each gate named in GATE_COPIES (instance=count) is split into
# that many gates of the master GATE_COPY_MASTER, one for each cluster of its
# registers, cut in halves along the longer side until there are count
# clusters. Every copy takes the gate's clock, enable and test enable, and is
# placed at its cluster's centre. Each branch is then a level shallower, so the
# tree builder sets the copies a level later in the tree. The copies compute
# the same gated clock as the one gate, so every register keeps its clock.
source [file join [file dirname [file normalize [info script]]] cts_pre.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc gate_copy_halves { sinks count } {
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr { [llength $sinks] > 1 && ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [gate_copy_halves [lrange $sorted 0 [expr { $half - 1 }]] [expr { $count / 2 }]] \
    [gate_copy_halves [lrange $sorted $half end] [expr { $count - $count / 2 }]]]
}

if { [info exists ::env(GATE_COPIES)] && $::env(GATE_COPIES) != "" } {
  set copy_master [$db findMaster $::env(GATE_COPY_MASTER)]
  if { $copy_master == "NULL" } {
    error "gate copies: no master $::env(GATE_COPY_MASTER)"
  }
  foreach entry $::env(GATE_COPIES) {
    lassign [split $entry =] gate_name count
    set gate [$block findInst $gate_name]
    if { $gate == "NULL" } {
      error "gate copies: no instance $gate_name"
    }
    if { ![string is integer -strict $count] || $count < 2 } {
      error "gate copies: $entry gives no count of two or more"
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    set clusters [gate_copy_halves $sinks $count]
    set part 0
    foreach cluster $clusters {
      if { $part == 0 } {
        set copy $gate
        $copy swapMaster $copy_master
        set net $gated
      } else {
        set copy [odb::dbInst_create $block $copy_master "${gate_name}_copy$part"]
        set net [odb::dbNet_create $block "${gate_name}_copy${part}_gclk"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink iterm x y
        incr sum_x $x
        incr sum_y $y
        if { $part > 0 } {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set n [llength $cluster]
      $copy setLocation [expr { $sum_x / $n }] [expr { $sum_y / $n }]
      $copy setPlacementStatus PLACED
      puts "Gate copies: [$copy getName] clocks $n registers"
      incr part
    }
  }
  global_connect
  detailed_placement
}

# PORT BUFFERS
# Sign-off wants every switching input port to drive a buffer and nothing
# else. At 666 ps the timing-driven global placement rebuffers
# landmark_valid's net, which then drives an inverter in place of the port
# buffer, and the repair after the tree takes that out too, leaving the port
# on a rebuffer and an AND3 (run record "Release 2.0"). So, before the tree,
# every input port whose net drives anything but buffers is given a buffer
# again, and each input port's net is then kept as it is, so that no later
# repair removes the buffer; the repairs may still size it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
set kept_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] == "CLOCK"
       || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0 } {
    continue
  }
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set buffers_only 0
    }
  }
  if { !$buffers_only } {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    puts "Port buffers: [$bterm getName] given a buffer."
    incr port_buffers
    set net [$bterm getNet]
  }
  set_dont_touch [$net getName]
  incr kept_ports
}
puts "Port buffers: $port_buffers inserted, $kept_ports input port nets kept as they are."
