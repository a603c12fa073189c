# Global routing

source flow/open.tcl
open_checkpoint cts
set ::clock_tree_built 1
read_constraints
open_report global_route

set block [ord::get_db_block]
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]
set start_count [llength [$block getInsts]]

# Set routing layers
# M1 serves only pin access, and M8 and M9 belong to the power mesh.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route globally
# Overflow stops the stage here, before hours of detailed routing.
set congestion_report $build_dir/global_route/congestion.rpt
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
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# Route globally again in full
# The incremental route after repair stopped run 20 with GRT-0228 (an edge
# usage of 65535 against a limit of 3,300) and trial run 19a with GRT-0116,
# both with the clk nets at double spacing and after a first route without
# overflow. Cleared and routed again in full, the same tree-stage database
# routed as the first time, in 20 s.
grt::clear_route_guides
if {[catch {global_route -congestion_report_file $build_dir/global_route/congestion_repaired.rpt -verbose} message]} {
  report_line "global route after repair: FAIL $message"
  close $report
  exit 1
}
report_line "global route after repair: no overflow"
estimate_parasitics -global_routing
report_timing_summary "after repair"
report_line "repair added [expr {[llength [$block getInsts]] - $start_count}] cells"

close $report
write_checkpoint global_route
