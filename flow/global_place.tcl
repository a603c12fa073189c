# Global placement and direction register cloning

source flow/open.tcl
open_checkpoint pdn
read_constraints
open_report global_place

# Keep repair to the cells that synthesis may use, scan flops aside
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]

# Place globally, timing driven
# The placer's timing mode buffers the design as it goes, and by default
# keeps what it inserts: in run 17 that was 5,672 buffers (2,940 of the
# netlist's removed), 2,417 more cells at placement than in run 19c, where the
# buffering stayed virtual and the placement stage's repair inserted what the
# final placement needed. Its changes are therefore not kept.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_timing_summary "global placement"

# Clone the direction register from placed timing
source flow/clone_direction.tcl
foreach line $clone_report {
  report_line $line
}
estimate_parasitics -placement
report_timing_summary "after cloning"
close $report

write_checkpoint global_place
