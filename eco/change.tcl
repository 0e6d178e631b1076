# Applies the gate-level change table. A connection names either a new net
# (net:NAME) or the net that a pin of the start database is on
# (pin:INSTANCE/PIN), so the table holds no generated net names. Every pin
# reference is resolved before anything changes.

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

# READ THE TABLE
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

# RESOLVE
set start_nets [dict create]
set new_nets [dict create]
foreach row $change_rows {
  foreach connection [split [lindex $row 3] " "] {
    set reference [lindex [split $connection =] end]
    switch -glob -- $reference {
      pin:* {
        set net [[start_iterm $block [string range $reference 4 end]] getNet]
        if { $net == "NULL" } {
          error "Change table: $reference is on no net."
        }
        dict set start_nets $reference $net
      }
      net:* {
        dict set new_nets $reference 1
      }
      default {
        error "Change table: cannot read connection $connection"
      }
    }
  }
}
foreach reference [dict keys $new_nets] {
  dict set new_nets $reference [odb::dbNet_create $block [string range $reference 4 end]]
}

proc change_net { reference } {
  if { [dict exists $::start_nets $reference] } {
    return [dict get $::start_nets $reference]
  }
  return [dict get $::new_nets $reference]
}

# APPLY
set change_insts {}
set change_moved {}
foreach row $change_rows {
  lassign $row kind name master connections
  switch -- $kind {
    cell {
      set lib_master [$db findMaster $master]
      if { $lib_master == "NULL" } {
        error "Change table: no master $master."
      }
      set inst [odb::dbInst_create $block $lib_master $name]
      foreach connection [split $connections " "] {
        lassign [split $connection =] pin reference
        set iterm [$inst findITerm $pin]
        if { $iterm == "NULL" } {
          error "Change table: no pin $pin on $master."
        }
        $iterm connect [change_net $reference]
      }
      lappend change_insts $inst
    }
    move {
      set iterm [start_iterm $block $name]
      $iterm disconnect
      $iterm connect [change_net $connections]
      lappend change_moved $name
    }
    default {
      error "Change table: unknown kind $kind."
    }
  }
}
puts "ECO: change table adds [llength $change_insts] cells and [dict size $new_nets] nets, and moves [llength $change_moved] pins"
