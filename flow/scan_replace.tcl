source [file join [file dirname [info script]] scan_cells.tcl]

# SCAN FLOPS
# The kit's scan flops have more pins than the plain ones, so the database
# cannot swap the master in place. Each flop is rebuilt under its own name
# on its own nets, with SE on scan_en. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [scan_master $inst]
  if { $master == "" } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      lappend kept "[$inst getName] [[$inst getMaster] getName]"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped, [llength $kept] sequential cells kept:"
foreach line $kept {
  puts "  $line"
}
