# Final database

source flow/open.tcl
open_checkpoint eco
open_report final

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count cells and the SLVT share
set counts [dict create fill 0 tap 0 macro 0 logic 0]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts logic
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
report_line [format "cells %d (area %.1f um2), taps %d, fill %d, SRAMs %d" [dict get $counts logic] \
  $cell_area [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
report_line [format "SLVT share %.1f%% (LVT %d, RVT %d, SLVT %d)" \
  [expr {100.0 * [dict get $flavours SL] / [dict get $counts logic]}] \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
close $report

# Write the database, DEF and netlist
write_checkpoint final
write_def $build_dir/final/$design_name.def

# Drop fill and tap cells from the netlist
# They have no Liberty view, so write_verilog -remove_cells cannot name them.
# They are deleted from the session only, after the database is written.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/final/$design_name.v
puts "final: wrote $build_dir/final/$design_name.def and $design_name.v"
