source [file join [file dirname [info script]] scan_cells.tcl]

# CELL AND MACRO AREA
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  set scan [scan_master $inst]
  if { $scan != "" } {
    set scan_area [expr { $scan_area + [master_area $scan] - [master_area $master] }]
  }
}

# OUTLINE
# The core is sized for the netlist with its scan flops and the SRAMs at the
# start utilization, as a rectangle of the given width to height ratio. Each
# side is rounded to the nearest step. The height is 8k + 4 rows, so that the
# SRAM pins lie on M4 tracks both in the south row and in the flipped north
# row. The width is a multiple of 0.432 um, which holds whole sites and M5
# tracks. The flow then builds the rows from DIE_AREA and CORE_AREA. Once the
# outline is fixed (OUTLINE_CORE, width and height), it is taken as given.
set row_height 0.27
set width_step 0.432
if { [info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) != "" } {
  lassign $::env(OUTLINE_CORE) core_width core_height
} else {
  set core_target [expr { ($cell_area + $scan_area + $macro_area) / $::env(OUTLINE_UTILIZATION) }]
  set rows [expr { 8 * round((sqrt($core_target / $::env(OUTLINE_RATIO)) / $row_height - 4) / 8.0) + 4 }]
  set core_height [expr { $rows * $row_height }]
  set core_width [expr { round($core_height * $::env(OUTLINE_RATIO) / $width_step) * $width_step }]
}

set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.3f x %.3f um, start utilization %.1f%%." \
  $cell_area $scan_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height) }]]
