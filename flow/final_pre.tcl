# SRAM POWER
# The SRAM Liberty carries next to no power, so the drop analysis takes each
# macro at the specification's 2.5 mW instead.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
  }
}
