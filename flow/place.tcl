# Placement

source flow/open.tcl
open_checkpoint stitch
read_constraints
open_report place

# Keep repair to the cells that synthesis may use, scan flops aside
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
estimate_parasitics -placement
report_timing_summary "global placement"

# Repair slew, capacitance and fanout
# The resizer leaves a net under case analysis alone, so scan_en is released
# while repair_design builds the buffer tree to its scan and clock gate pins.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Buffer the input ports
# Each input port drives its logic through a buffer of its own. repair_design
# leaves a port whose net needs no repair driving its loads directly, which
# it did for seven ports. The clock ports get their root buffers in the
# clock tree stage.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$port getName] in {clk ring_clk}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -buffer_name input_port_buffer$port_buffers
    incr port_buffers
  }
}
report_line "buffered $port_buffers input ports that drove logic directly"

# Repair setup at the slow corner
# The setup margin covers what legalization costs, since a second repair
# after legalization displaced cells again and lost more than it won.
repair_timing -setup -setup_margin $legalization_margin_ps
report_timing_summary "after repair"

# Legalize
# The legalizer treats a partial blockage as a hard one, so the channel
# blockages turn soft once global placement has spread the cells by them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_timing_summary "detailed placement"

# Report area and cells
report_design_area
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
set origins [dict create synthesis 0 "placement and repair buffers" 0 "direction clones" 0 taps 0 SRAMs 0]
set flavours [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr origins SRAMs
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts $name

  # Sort by origin, from the resizer's and the clone script's instance names
  if {[string match TAPCELL* $name]} {
    dict incr origins taps
  } elseif {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|hold|input|output)[0-9]+$} [$inst getName]]} {
    dict incr origins "placement and repair buffers"
  } elseif {[regexp {_clone[0-9]+$} [$inst getName]]} {
    dict incr origins "direction clones"
  } elseif {![$master isBlock]} {
    dict incr origins synthesis
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
    dict incr flavours $flavour
    incr logic_cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_line [format "utilization %.1f%% (cells %.1f um2, SRAM %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
report_line "instances [llength [$block getInsts]]: [join [lmap {origin count} $origins {expr {"$count $origin"}}] {, }]"
report_line [format "SLVT share %.1f%% of %d cells without taps (LVT %d, RVT %d, SLVT %d)" \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}] $logic_cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts $report "\ncells by type"
foreach name [lsort [dict keys $counts]] {
  puts $report [format "  %-32s %6d" $name [dict get $counts $name]]
}
close $report

write_checkpoint place
