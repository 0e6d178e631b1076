source [file join [file dirname [info script]] views_design.tcl]

read_routed_design

puts "VIEWS phase constraints"
read_sdc $::env(VIEW_SDC)

puts "VIEWS phase setup"
check_setup -verbose

puts "VIEWS phase timing"
report_corner_slacks
foreach corner $view_corners {
  report_checks -path_delay max -scenes $corner -format full_clock -digits 1
}
foreach corner $view_corners {
  report_checks -path_delay min -scenes $corner -format full_clock -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
puts "VIEWS scan flops [llength $scan_flops]"

# READ AGAIN
# The constraints as the timer holds them, written out again for comparison.
puts "VIEWS phase rewrite"
write_mode_sdc $::env(MODE) $::env(ROUNDTRIP_SDC)
