# Global placement and direction register cloning

source flow/open.tcl
open_checkpoint pdn
read_constraints
open_report global_place

# Keep repair to the cells that synthesis may use, scan flops aside
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $place_density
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
