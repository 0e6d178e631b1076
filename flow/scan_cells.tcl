# Scan flop for a placed flop, or "" where the flop stays as it is. Only
# DFFHQN has a scan twin (SDFH of the same drive, QN only). Synchronizer and
# reset synchronizer stages are left out by instance name.
proc scan_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name] } {
    return ""
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $scan_name]
  if { $master == "NULL" } {
    error "No scan flop $scan_name for [$inst getName]."
  }
  return $master
}

proc master_area { master } {
  expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }
}
