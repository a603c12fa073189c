# Routing

source flow/open.tcl
open_checkpoint cts
set ::clock_tree_built 1
read_constraints
open_report route

set block [ord::get_db_block]
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]
set start_count [llength [$block getInsts]]

# Set routing layers
# M1 serves only pin access, and M8 and M9 belong to the power mesh.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route globally
# Overflow stops the stage here, before hours of detailed routing.
set congestion_report $build_dir/route/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  report_line "global route: FAIL $message"
  report_line "congestion in $congestion_report"
  close $report
  exit 1
}
report_line "global route: no overflow"
estimate_parasitics -global_routing
report_timing_summary "global route"

# Repair on global-route parasitics
# Only new and resized cells move, so the guides of the rest stay valid.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "after repair"
report_line "repair added [expr {[llength [$block getInsts]] - $start_count}] cells"

# Route in detail
set drc_report $build_dir/route/drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1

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
