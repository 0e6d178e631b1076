# SPARE GROUP
# Suffix, master and type of each spare of a group. Every input of the gates
# is tied low by one tie cell, and the flop's clock, scan enable, scan input
# and data by another, so that a later metal fix cuts one tie net only.
set spare_gates {
  nand2      NAND2x1_ASAP7_75t_L NAND2
  nor2       NOR2x1_ASAP7_75t_L  NOR2
  inv        INVx2_ASAP7_75t_L   INV
  buf        BUFx2_ASAP7_75t_L   BUF
  buf_strong BUFx4_ASAP7_75t_L   BUF_STRONG
  aoi21      AOI21x1_ASAP7_75t_L AOI21
  oai21      OAI21x1_ASAP7_75t_L OAI21
  xor2       XOR2x1_ASAP7_75t_L  XOR2
}
set spare_flop {sdff SDFHx1_ASAP7_75t_L SDFF}
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L

# SPARE FIELD
# A square grid over the core, one group at the centre of each pitch. A centre
# on a macro takes the nearest free space, in a pin channel or the band between
# the macro rows. A second group goes to the corner between four pitches
# wherever the pitch square around that corner holds at least 400 flops of the
# control units, which is where most metal fixes of control logic will fall.
set spare_columns 8
set spare_rows 5
set control_units {u_solver u_config u_cfg_port u_fetch u_walker}
set control_flops 400

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set pitch [expr { ([$core xMax] - [$core xMin]) / $spare_columns }]

set groups {}
for { set row 0 } { $row < $spare_rows } { incr row } {
  for { set column 0 } { $column < $spare_columns } { incr column } {
    set x [expr { $core_x + int(($column + 0.5) * $pitch) }]
    set y [expr { $core_y + int(($row + 0.5) * $pitch) }]
    lappend groups [list [format "%02d_%02d" [expr { 2 * $column + 1 }] [expr { 2 * $row + 1 }]] $x $y]
  }
}

set control_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![[$inst getMaster] isSequential] || [lsearch -exact $control_units [lindex [split $name .] 0]] < 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { int(floor(($x - $core_x - $pitch / 2.0) / $pitch)) }]
  set row [expr { int(floor(($y - $core_y - $pitch / 2.0) / $pitch)) }]
  dict incr control_count "$column $row"
}
for { set row 0 } { $row < $spare_rows - 1 } { incr row } {
  for { set column 0 } { $column < $spare_columns - 1 } { incr column } {
    if { [dict exists $control_count "$column $row"] && [dict get $control_count "$column $row"] >= $control_flops } {
      set x [expr { $core_x + int(($column + 1) * $pitch) }]
      set y [expr { $core_y + int(($row + 1) * $pitch) }]
      lappend groups [list [format "%02d_%02d" [expr { 2 * $column + 2 }] [expr { 2 * $row + 2 }]] $x $y]
    }
  }
}

# SPARE CELLS
# Each group is placed around its point, nearest first, tie cells first.
set spare_insts {}
set spare_displaced {}
set tie_lib [$db findMaster $tie_master]
foreach group $groups {
  lassign $group label x y
  set prefix "spare_${label}"

  set ties {}
  foreach suffix {tielo tielo_flop} {
    set tie [odb::dbInst_create $block $tie_lib "${prefix}_$suffix"]
    set net [odb::dbNet_create $block "${prefix}_${suffix}_net"]
    [$tie findITerm $tie_pin] connect $net
    lappend spare_displaced {*}[place_in_free_space $block $tie $x $y]
    lappend spare_insts $tie
    lappend ties $net
  }
  lassign $ties gate_tie flop_tie

  foreach {suffix master type} [concat $spare_gates $spare_flop] {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$suffix"]
    set tie [expr { $type == "SDFF" ? $flop_tie : $gate_tie }]
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "INPUT" && [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0 } {
        $iterm connect $tie
      }
    }
    lappend spare_displaced {*}[place_in_free_space $block $inst $x $y]
    lappend spare_insts $inst
  }
}
puts "ECO: [llength $groups] spare groups, [llength $spare_insts] spare and tie cells, [llength $spare_displaced] fill cells displaced"
