# Detailed routing

source flow/open.tcl
open_checkpoint global_route
set ::clock_tree_built 1
read_constraints
open_report route

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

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

# Write before anything else
# Extraction drops the router's patches, so the database and DEF are
# written from the session as routed. Writing them first also keeps an
# hour of routing when a later report fails.
write_checkpoint route
write_def $build_dir/route/$design_name.def

# Count markers and antennas
# The router prints the wire length by layer in the log.
set markers [drt::detailed_route_num_drvs]
report_line "detailed route: $markers DRC markers"
check_antennas -report_file $build_dir/route/antenna.rpt
report_line "antenna violations [ant::antenna_violation_count]"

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
