# Detailed routing

source flow/open.tcl
open_checkpoint global_route
set ::clock_tree_built 1
read_constraints
open_report route

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route in detail
set drc_report $build_dir/route/drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Fill empty sites
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_[vt_suffix $flavour] FILLERxp5_ASAP7_75t_[vt_suffix $flavour]
}
filler_placement $fill_cells
global_connect

# Count markers and wire
set markers [drt::detailed_route_num_drvs]
report_line "detailed route: $markers DRC markers"
set dbu [$block getDefUnits]
set wire_length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr wire_length [$wire getLength]
  }
}
report_line [format "signal wire length %.0f um" [expr {double($wire_length) / $dbu}]]

# Check antennas
check_antennas -report_file $build_dir/route/antenna.rpt
report_line "antenna violations [ant::antenna_violation_count]"

# Write before extraction
# Extraction drops the router's patches, so the database and DEF are written
# from the session as routed.
write_checkpoint route
write_def $build_dir/route/$design_name.def

# Time on extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/$design_name.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/route/$design_name.spef
}
report_timing_summary "detailed route, extracted"
close $report

if {$markers > 0} {
  puts "route: $markers DRC markers left, see $drc_report"
}
