source [file join [file dirname [info script]] views_design.tcl]

read_routed_design

# The tree is built, so the port budgets get reference pins at the mean
# clock arrival of every corner.
set ::clock_tree_built 1
puts "VIEWS phase constraints"
read_sdc $::env(SDC_FILE)

puts "VIEWS phase setup"
check_setup -verbose

puts "VIEWS phase timing"
report_corner_slacks
write_mode_sdc $::env(TIMING_MODE) $::env(VIEW_SDC)
puts "VIEWS wrote $::env(VIEW_SDC)"
