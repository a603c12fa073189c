# Floorplan check

source flow/settings.tcl
set database $::env(CHECK_DB)
puts "check_floorplan: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc check {condition text} {
  global failures
  if {$condition} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

# Outline and starting utilization
puts "check_floorplan: outline"
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $core_aspect) <= 0.05}] \
  [format "core %.3f x %.3f um has aspect %.2f (setting %.2f)" $core_width $core_height $aspect $core_aspect]
set property [odb::dbDoubleProperty_find $block starting_area_um2]
if {$property eq "NULL"} {
  check 0 "database records its starting area"
} else {
  set utilization [expr {[$property getValue] / ($core_width * $core_height)}]
  check [expr {$utilization <= $core_utilization && $utilization >= $core_utilization - 0.01}] \
    [format "starting utilization %.1f%% (setting %.1f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# SRAM row
puts "check_floorplan: SRAM row"
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {gen_macro\[(\d+)\]} $name -> index]} {
    dict set macros $index $inst
  }
}
check [expr {[lsort -integer [dict keys $macros]] eq {0 1 2 3 4 5 6 7}}] "macros 0 to 7 found by name"
set pin_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $horizontal_pin_layer]] getGridY]
set pin_track_pitch [microns [expr {[lindex $pin_grid 1] - [lindex $pin_grid 0]}]]
set pin_tracks [dict create]
foreach y $pin_grid {
  dict set pin_tracks $y 1
}
set previous_right $core_left
foreach index [lsort -integer [dict keys $macros]] {
  set inst [dict get $macros $index]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set expected [expr {$index % 2 == 0 ? "R180" : "MX"}]
  set gap [expr {$left - $previous_right}]
  set expected_gap [expr {$index % 2 == 0 ? 0.0 : $macro_channel_um}]
  check [expr {[$inst getOrient] eq $expected}] "macro $index is [$inst getOrient] (expected $expected)"
  set top_gap [expr {$core_top - [microns [$box yMax]]}]
  check [expr {$top_gap >= -0.001 && $top_gap < $pin_track_pitch}] \
    [format "macro %d is flush with the north core edge within a track (%.3f um below it)" $index $top_gap]

  # Signal pins must sit on the M4 tracks, or the router cannot reach them
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {![dict exists $pin_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
      incr off_track
    }
  }
  check [expr {$off_track == 0}] "macro $index has every signal pin on a $horizontal_pin_layer track ($off_track off)"
  check [expr {abs($gap - $expected_gap) < 0.001}] [format "macro %d starts %.3f um after its west neighbour (expected %.3f)" $index $gap $expected_gap]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "macro $index is fixed"
  set previous_right $right
}
set row_right $previous_right

# Keep-outs around the macros
puts "check_floorplan: keep-outs"
set halo [expr {round($macro_halo_um * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {index inst} $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr intrusions
    }
  }
}
check [expr {$intrusions == 0}] "no row lies within $macro_halo_um um of a macro ($intrusions found)"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
check [expr {$partial >= 4}] "partial blockages in the 4 pin channels ($partial found)"

# Pins
puts "check_floorplan: pins"
set pins [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  dict set pins [$bterm getName] [list $side $x $y $layer [microns [$box yMax]]]
}

# Check one group of pins against its side, layer and position
proc check_group {pattern side layer position} {
  global pins die_width die_height west_pin_ceiling_um row_right
  set bad {}
  set count 0
  dict for {name pin} $pins {
    if {![string match $pattern $name]} {
      continue
    }
    lassign $pin pin_side x y pin_layer top
    incr count
    set track [expr {$pin_side in {west east} ? $y : $x}]
    set off_track [expr {abs(($track - 0.012) / 0.048 - round(($track - 0.012) / 0.048)) > 0.01}]
    if {$pin_side ne $side || $pin_layer ne $layer || $off_track || ![expr $position]} {
      lappend bad $name
    }
  }
  check [expr {$count > 0 && [llength $bad] == 0}] \
    "$count $pattern pins on the $side edge on $layer tracks[expr {[llength $bad] ? ", wrong: [lrange $bad 0 4]" : ""}]"
}

check_group s_* west $horizontal_pin_layer {$top < $west_pin_ceiling_um}
check_group m_* east $horizontal_pin_layer {$y < $die_height / 2}
check_group ring_* north $vertical_pin_layer {$x > $row_right}
check_group scan_* north $vertical_pin_layer {$x > $row_right}

set west [lsort -real -index 1 [lmap {name pin} $pins {
  expr {[lindex $pin 0] eq "west" ? [list $name [lindex $pin 2]] : [continue]}
}]]
check [expr {[lindex $west 0 0] eq "clk"}] "clk is the southmost west pin ([lindex $west 0 0] is)"
check [expr {[lindex $west 1 0] eq "rst_n"}] "rst_n is next to clk ([lindex $west 1 0] is)"

# Routing and supply layers
puts "check_floorplan: layers"
check [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
  "signal routing from $min_routing_layer to $max_routing_layer"
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
# Read wires with the wire decoder, since dbWire getShape takes other
# arguments in this OpenROAD version and stopped the check on a routed database.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "no signal net is routed above $max_routing_layer ($high_wires found)"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_layers {}
  set strap_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set strap_layers [lsort -unique $strap_layers]
  check [expr {$pin_layers eq $supply_pin_layer}] "$net_name pins on $pin_layers"
  check [expr {"M8" in $strap_layers && "M9" in $strap_layers && "M7" ni $strap_layers}] \
    "$net_name grid on $strap_layers"
}

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: every check passed"
