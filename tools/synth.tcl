# LIBRARIES
# The macro's view goes last, because the first file sets the units.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Flops map to DFFHQN so that each one has an SDFH twin for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off check against the RTL can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers. Without a
# latency the tree's estimate would be charged to every port path as well.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results
report_cell_usage -flat
report_estimate -path_count 4
report_checks -group_path_count 20

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
write_register_record -flat $::env(SYNTH_REGISTERS)
