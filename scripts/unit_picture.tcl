# Placement by unit

source flow/settings.tcl
set database $::env(PICTURE_DB)
set out_dir $::env(PICTURE_DIR)
puts "unit_picture: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $out_dir

# List the units in legend order
set units {line_buffer window gradient_bank direction_and_tap_select filters gain_and_clamp output ring_node
  clock_tree hold_buffers unassigned}

# Map register names to units
# Registers that compute a value belong to the unit that computes it. Registers
# that only carry a value down the pipeline (centre, minimum, maximum, coherence
# and the stage flags) belong to the unit doing the first work of their stage.
set register_units {
  {^u_front\.u_stream_control\.}                     line_buffer
  {^u_front\.u_line_buffer\.}                        line_buffer
  {^u_pixel_reset\.}                                 line_buffer
  {^u_front\.u_window\.}                             window
  {^u_datapath\.st03_(minimum|maximum)}              gain_and_clamp
  {^u_datapath\.st0[34]_}                            gradient_bank
  {^u_datapath\.st0[56]_}                            direction_and_tap_select
  {^u_datapath\.st08_(along|across)_gain_digit}      gain_and_clamp
  {^u_datapath\.st0[78]_}                            filters
  {^u_datapath\.st(09|10)_}                          gain_and_clamp
  {^u_datapath\.st11_}                               output
  {^u_datapath\.(early|shadow)_(along|across)}      filters
  {^u_datapath\.shadow_shift}                        output
  {^u_datapath\.(early|shadow)_}                     gain_and_clamp
  {^u_(ring|update|ring_reset)\.}                    ring_node
}

# Map output ports to units
set port_units {
  {^m_}    output
  {^ring_} ring_node
}

# Classify the instances
set kind [dict create]
set unit_of [dict create]
set register_groups [dict create]
set pattern_counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict set kind $name sram
    dict set unit_of $name line_buffer
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    continue
  } elseif {[regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|balance_buffer)|_root_buffer$|_(copy|part)[0-9]+$} $name]
            || [string match ICG* $master_name]} {
    dict set kind $name clock
  } elseif {[string match hold* $name]} {
    dict set kind $name hold
  } elseif {[$master isSequential]} {
    dict set kind $name register
    set plain [string map {\\ ""} $name]
    set unit unassigned
    set index 0
    foreach {pattern candidate} $register_units {
      if {[regexp $pattern $plain]} {
        set unit $candidate
        dict incr pattern_counts $index
        break
      }
      incr index
    }
    dict set unit_of $name $unit
    regsub {\$.*$} $plain "" group
    regsub -all {\[[0-9]+\]} $group {[*]} group
    regsub {\[\*\]$} $group "" group
    dict lappend register_groups $group $unit
  } else {
    dict set kind $name logic
  }
}
puts "unit_picture: classified [dict size $kind] instances"

# Write the register groups
set groups_file [open $out_dir/register_units.txt w]
puts $groups_file [format "%-55s %9s  %s" "register group" registers unit]
dict for {group group_units} [lsort -stride 2 -index 0 $register_groups] {
  puts $groups_file [format "%-55s %9d  %s" $group [llength $group_units] [lindex $group_units 0]]
}
close $groups_file
puts "unit_picture: wrote $out_dir/register_units.txt"

# Print the mapping
puts "unit_picture: register mapping"
puts [format "unit_picture:   %-46s %-26s %9s" pattern unit registers]
set index 0
foreach {pattern candidate} $register_units {
  set count [expr {[dict exists $pattern_counts $index] ? [dict get $pattern_counts $index] : 0}]
  puts [format "unit_picture:   %-46s %-26s %9d" $pattern $candidate $count]
  incr index
}
dict for {group group_units} $register_groups {
  if {[lindex $group_units 0] eq "unassigned"} {
    puts "unit_picture: [llength $group_units] registers without a unit in $group"
  }
}

# Collect the signal connections
# Scan pins are left out, so the scan enable buffers stay unassigned instead
# of taking the unit that holds the most flip-flops. Repair buffers on clock
# nets join the clock tree.
set fanin [dict create]
set fanout [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $kind $name] && [dict get $kind $name] eq "logic"} {
        dict set kind $name clock
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $kind $name]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {[$iterm isInputSignal] && ![regexp {^(SE|SI|CLK|clk)$} [[$iterm getMTerm] getName]]} {
      lappend sinks $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach {pattern candidate} $port_units {
      if {[regexp $pattern [$bterm getName]]} {
        set port port:[$bterm getName]
        dict set kind $port port
        dict set unit_of $port $candidate
        lappend sinks $port
        break
      }
    }
  }
  foreach sink $sinks {
    foreach driver $drivers {
      dict lappend fanin $sink $driver
      dict lappend fanout $driver $sink
    }
  }
}
puts "unit_picture: collected [dict size $fanin] driven and [dict size $fanout] driving instances"

# Label logic by the nearest registers of its output cone
# The search runs backwards from every register at once, so a cell is labelled
# at the depth of its nearest register, by the majority of the units found there.
set frontier [dict keys $unit_of]
set depth 0
while {[llength $frontier] > 0} {
  set votes [dict create]
  foreach sink $frontier {
    if {![dict exists $fanin $sink]} {
      continue
    }
    set unit [dict get $unit_of $sink]
    foreach driver [dict get $fanin $sink] {
      if {[dict get $kind $driver] in {logic hold} && ![dict exists $unit_of $driver]} {
        dict incr votes [list $driver $unit]
      }
    }
  }
  set best [dict create]
  dict for {key count} $votes {
    lassign $key driver unit
    if {![dict exists $best $driver] || $count > [lindex [dict get $best $driver] 1]} {
      dict set best $driver [list $unit $count]
    }
  }
  set frontier {}
  dict for {driver choice} $best {
    dict set unit_of $driver [lindex $choice 0]
    lappend frontier $driver
  }
  incr depth
}
puts "unit_picture: labelled by fan-out to depth $depth"

# Label the rest from the fan-in side
set frontier [dict keys $unit_of]
set fallback 0
while {[llength $frontier] > 0} {
  set votes [dict create]
  foreach driver $frontier {
    if {![dict exists $fanout $driver]} {
      continue
    }
    set unit [dict get $unit_of $driver]
    foreach sink [dict get $fanout $driver] {
      if {[dict get $kind $sink] in {logic hold} && ![dict exists $unit_of $sink]} {
        dict incr votes [list $sink $unit]
      }
    }
  }
  set best [dict create]
  dict for {key count} $votes {
    lassign $key sink unit
    if {![dict exists $best $sink] || $count > [lindex [dict get $best $sink] 1]} {
      dict set best $sink [list $unit $count]
    }
  }
  set frontier {}
  dict for {sink choice} $best {
    dict set unit_of $sink [lindex $choice 0]
    lappend frontier $sink
    incr fallback
  }
}
puts "unit_picture: labelled $fallback cells from the fan-in side"

# Write the boxes and sum the units
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box core_left core_bottom core_right core_top
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
set quarters [list SW $core_left $core_bottom $middle_x $middle_y SE $middle_x $core_bottom $core_right $middle_y \
  NW $core_left $middle_y $middle_x $core_top NE $middle_x $middle_y $core_right $core_top]
set die [$block getDieArea]
set boxes [open $out_dir/unit_cells.txt w]
puts $boxes [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $boxes [format "core %.3f %.3f %.3f %.3f" {*}$core_box]
set totals [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind $name]} {
    continue
  }
  set class [dict get $kind $name]
  switch $class {
    sram {set label sram}
    clock {set label clock_tree}
    hold {set label hold_buffers}
    default {set label [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "unassigned"}]}
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f %s" $label $left $bottom $right $top $name]

  # Add to the unit figures
  set cell_area [expr {($right - $left) * ($top - $bottom)}]
  if {![dict exists $totals $label]} {
    dict set totals $label [dict create count 0 area 0.0 x 0.0 y 0.0 left $left bottom $bottom right $right top $top \
      SW 0.0 SE 0.0 NW 0.0 NE 0.0]
  }
  set figures [dict get $totals $label]
  dict incr figures count
  dict set figures area [expr {[dict get $figures area] + $cell_area}]
  dict set figures x [expr {[dict get $figures x] + $cell_area * ($left + $right) / 2}]
  dict set figures y [expr {[dict get $figures y] + $cell_area * ($bottom + $top) / 2}]
  dict set figures left [expr {min([dict get $figures left], $left)}]
  dict set figures bottom [expr {min([dict get $figures bottom], $bottom)}]
  dict set figures right [expr {max([dict get $figures right], $right)}]
  dict set figures top [expr {max([dict get $figures top], $top)}]
  foreach {quarter quarter_left quarter_bottom quarter_right quarter_top} $quarters {
    set overlap [expr {max(0.0, min($right, $quarter_right) - max($left, $quarter_left))
      * max(0.0, min($top, $quarter_top) - max($bottom, $quarter_bottom))}]
    dict set figures $quarter [expr {[dict get $figures $quarter] + $overlap}]
  }
  dict set totals $label $figures
}
close $boxes
puts "unit_picture: wrote $out_dir/unit_cells.txt"

# Tabulate the units
set table [open $out_dir/unit_table.txt w]
set heading [format "%-24s %6s %10s  %-31s  %-15s %5s %5s %5s %5s" unit cells "area (um2)" "bounding box (um)" \
  "centroid (um)" SW SE NW NE]
puts $table "Cells by unit in $database"
puts $table [format "Core %.3f %.3f %.3f %.3f um, quarters split at x = %.3f and y = %.3f um" {*}$core_box $middle_x $middle_y]
puts $table ""
puts $table $heading
puts "unit_picture: $heading"
foreach label [linsert $units 1 sram] {
  if {![dict exists $totals $label]} {
    continue
  }
  set figures [dict get $totals $label]
  set area [dict get $figures area]
  set row [format "%-24s %6d %10.1f  %6.1f %6.1f %6.1f %6.1f  %7.1f %7.1f %5.2f %5.2f %5.2f %5.2f" \
    [string map {sram "line buffer SRAM" _ " "} $label] [dict get $figures count] $area \
    [dict get $figures left] [dict get $figures bottom] [dict get $figures right] [dict get $figures top] \
    [expr {[dict get $figures x] / $area}] [expr {[dict get $figures y] / $area}] \
    [expr {[dict get $figures SW] / $area}] [expr {[dict get $figures SE] / $area}] \
    [expr {[dict get $figures NW] / $area}] [expr {[dict get $figures NE] / $area}]]
  puts $table $row
  puts "unit_picture: $row"
}
close $table
puts "unit_picture: wrote $out_dir/unit_table.txt"
