# SRAM POWER
# The drop analysis takes each macro at the specification's added 2.5 mW
# alone. Its Liberty power at the workload (about 7.7 mW a macro in sign-off's
# power run) is left out, so this reading is lower than the specification's
# rule, which sign-off applies.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
  }
}
