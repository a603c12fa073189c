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

# Clone the large clock gates
# A stage gate clocks up to 800 registers spread along the whole datapath
# strip, so its tree ran from the strip's centre back out to both ends, and
# the tree builder delayed every other branch to match (360 ps of insertion).
# Each gate is split by x into groups of at most 128 registers, and each copy
# sits at the centre of its group. Copies share the enable and test enable.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set dbu [$block getDefUnits]
set gate_group_size 128
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count == 0} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {($count + $gate_group_size - 1) / $gate_group_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    if {$group == 0} {
      set gate $inst
      $gate swapMaster $gate_master
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy$group"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$group"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    $gate setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $gate setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
report_line "split [llength $gates] clock gates into [expr {[llength $gates] + $copies}], at most $gate_group_size registers each, as [$gate_master getName]"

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
# The SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so
# each SRAM gets a buffer of its own beside the pin. The buffer input taps
# the ungated tree net that brings the pin nearest 40 ps ahead of the mean
# clock arrival at the registers that feed the SRAM inputs, so that their
# 50 ps input hold needs few buffers. The five nets predicted best are tried
# in turn and the measured best is kept.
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

set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffer_delay 25.0
set sram_reach_um 80.0
set sram_lead_ps 40.0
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
  set mean [expr {$sum / $count}]
  set target [expr {$mean - $sram_lead_ps}]

  # Place the buffer at the clock pin
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_[lsearch $parked $inst]]
  set buffer_net [odb::dbNet_create $block sram_clock_[lsearch $parked $inst]]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  set pin_box [[$inst findITerm clk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Rank the tree nets by predicted arrival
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
      if {$distance <= $sram_reach_um} {
        set predicted [expr {[clock_arrival $driver_pin] + $sram_buffer_delay}]
        lappend candidates [list [expr {abs($predicted - $target)}] $net $distance]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "cts: no ungated tree net within $sram_reach_um um of [$inst getName]"
  }

  # Try the best five
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    lassign $candidate predicted_error net distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[clock_arrival [get_pins "[$inst getName]/clk"]] - $target}]
    if {abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
  report_line [format "%s clock through its own buffer from %s, %.1f um away, %+.1f ps from the target" \
    [$inst getName] [$best getName] $best_distance $best_error]
}
detailed_placement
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
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells HB*]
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
    if {[regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|.*_root_buffer|.*_copy[0-9]+$)} $name]} {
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
