# Clock tree synthesis

source flow/open.tcl
source flow/clock_summary.tcl
open_checkpoint place
read_constraints
open_report cts

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# Estimate clock wires on M5
# The platform's default clock RC is nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# Remove placement buffers from the clock nets
# Repair before the tree buffered the long clk port net like a signal.
proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[clock_buffers $output]
    }
  }
  return $found
}
foreach port {clk ring_clk} {
  set buffers [clock_buffers [[$block findBTerm $port] getNet]]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  report_line "$port: removed [llength $buffers] placement buffers"
}

# Park the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They are hung on the register tree afterwards.
set parked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "cts: [$inst getName] is not clocked straight from a clock port"
  }
  lappend parked $inst
  $clock_pin disconnect
}
report_line "parked [llength $parked] SRAM clock pins"

# Place a root buffer at each clock pin
# clk enters at the southwest corner and ring_clk on the north edge. A strong
# buffer right at the pin drives the long wire into the tree, not the port.
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
foreach port {clk ring_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set root [odb::dbInst_create $block $root_master ${port}_root_buffer]
  set root_net [odb::dbNet_create $block ${port}_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  report_line [format "%s root buffer at (%.2f, %.2f) um" $port \
    [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
}
global_connect

# Build the trees
# SLVT buffers cut insertion delay by about a tenth. They are a few hundred
# cells against a share limit of 35%.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement

# Time with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Hang each SRAM on the register tree
# Of the six ungated tree nets driven nearest the clock pin, it takes the one
# whose driver output is nearest 40 ps ahead of the mean clock arrival at the
# registers that feed its inputs, so its 50 ps input hold needs few buffers.
set dbu [$block getDefUnits]
set ungated {}
set queue [list [$block findNet clk_root]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
report_line "[llength $ungated] ungated clk tree nets"

foreach inst $parked {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[string match fakeram* [get_property $start ref_name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $start -filter "is_register_clock"]
    if {[llength $pin] == 1} {
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no register drives [$inst getName]"
  }
  set target [expr {$sum / $count - 40.0}]
  set pin_box [[$inst findITerm clk] getBBox]

  set candidates {}
  foreach net $ungated {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_pin [get_pins -quiet "[$driver getName]/Y"]
      if {[llength $driver_pin] != 1} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
      lappend candidates [list $distance $net [expr {abs([clock_arrival $driver_pin] - $target)}]]
    }
  }
  if {[llength $candidates] == 0} {
    error "cts: no ungated tree net for [$inst getName]"
  }
  set nearest [lrange [lsort -real -index 0 $candidates] 0 5]
  lassign [lindex [lsort -real -index 2 $nearest] 0] distance best best_error
  [$inst findITerm clk] connect $best
  report_line [format "%s clock on %s, driver %.1f um away and %.1f ps from the target" \
    [$inst getName] [$best getName] $distance $best_error]
}
estimate_parasitics -placement

# Report the tree
foreach clock_name {clk ring_clk} {
  set figures [clock_figures $clock_name]
  report_line [format "%s: insertion %.1f ps at %s, flop skew %.1f ps (%.1f to %.1f ps over %d flops)" \
    $clock_name [dict get $figures insertion] [dict get $figures insertion_pin] [dict get $figures skew] \
    [dict get $figures flop_low] [dict get $figures flop_high] [dict get $figures flops]]
  foreach {sram offset count} [dict get $figures sram_offsets] {
    report_line [format "%s: SRAM %s clocked %.1f ps from its %d launching registers" $clock_name $sram $offset $count]
  }
}
report_timing_summary "clock tree"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary "after repair"

# Count added cells and the SLVT share
set added [dict create clock 0 hold 0 repair 0]
set flavours [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_names $name]} {
    if {[regexp {^(clkbuf|delaybuf|clkload|.*_root_buffer)} $name]} {
      dict incr added clock
    } elseif {[string match hold* $name]} {
      dict incr added hold
    } else {
      dict incr added repair
    }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
    incr logic_cells
  }
}
report_line [format "cells added: clock %d, hold %d, repair %d" \
  [dict get $added clock] [dict get $added hold] [dict get $added repair]]
report_line [format "SLVT share %.1f%% of %d cells without taps (LVT %d, RVT %d, SLVT %d)" \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}] $logic_cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
close $report

write_checkpoint cts
