# Floorplan

source flow/open.tcl

# Read kit views and netlist
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef $macro_lef
foreach library [liberty_files $slow_corner] {
  read_liberty $library
}
read_liberty $macro_liberty
read_verilog $build_dir/synth/$design_name.v
link_design $design_name

# Give every constant load its own tie cell
# Synthesis leaves one tie cell for each value, and the resizer will not
# buffer a constant net. The new cells stand at their unplaced loads, so they
# are unplaced again for global placement to find them a place.
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
open_report floorplan

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Measure cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${scan_flop_from}_* [$master getName]]} {
    set twin [$db findMaster [string map [list $scan_flop_from $scan_flop_to] [$master getName]]]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    incr scan_flops
  }
}
report_line [format "cells %d, cell area %.1f um2" [llength [$block getInsts]] $cell_area]
report_line [format "scan replacement of %d flops adds %.1f um2" $scan_flops $scan_area]
report_line [format "SRAM area %.1f um2 in %d macros" $macro_area [llength $macros]]

# Derive the core outline
# Snap the height to 2.16 um (rows of 0.27 and M4 tracks of 0.048), then
# widen the core to the next 0.432 um (sites of 0.054 and M5 tracks of 0.048),
# so the starting utilization stays just under its setting.
set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / 2.16) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
report_line [format "core %.3f x %.3f um, aspect %.2f, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
report_line [format "die %.3f x %.3f um" $die_width $die_height]

# Create rows and tracks
set core_left $core_margin_um
set core_bottom $core_margin_um
set core_right [expr {$core_margin_um + $core_width}]
set core_top [expr {$core_margin_um + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Record the starting area for the floorplan check
odb::dbDoubleProperty_create $block starting_area_um2 [expr {$cell_area + $scan_area + $macro_area}]

# Place SRAM row
# Each slot holds macro 2*slot (west, R180) and 2*slot+1 (east, MX), so both
# face the slot's pin channel. Slots abut back to back along the north edge.
if {[llength $macros] != 8} {
  error "floorplan: expected 8 $macro_master instances, found [llength $macros]"
}
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set slot_pitch [expr {2 * $macro_width + $macro_channel_um}]
set row_width [expr {4 * $slot_pitch}]
if {$row_width > $core_width} {
  error "floorplan: SRAM row of $row_width um does not fit a core of $core_width um"
}
set macro_bottom [expr {$core_top - $macro_height}]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {gen_macro\[(\d+)\]} $name -> index]} {
    error "floorplan: no macro index in [$inst getName]"
  }
  set slot [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$core_left + $slot * $slot_pitch + $side * ($macro_width + $macro_channel_um)}]
  set orient [expr {$side == 0 ? "R180" : "MX"}]

  # Snap to the track grid
  # Both orientations mirror the macro in y, which puts its M4 pins half a
  # track off the grid at a plain location, and the detailed router then
  # cannot reach them (DRT-0255). place_macro moves the macro onto the grid.
  # The snap can lift the macro over the core's top edge, so it then goes
  # down by one track pitch.
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orient
  if {[[$inst getBBox] yMax] > round($core_top * $dbu)} {
    set pin_layer [[ord::get_db_tech] findLayer $horizontal_pin_layer]
    set tracks [[$block findTrackGrid $pin_layer] getGridY]
    set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    lassign [$inst getLocation] snapped_x snapped_y
    $inst setPlacementStatus PLACED
    $inst setLocation $snapped_x [expr {$snapped_y - round($track_pitch * $dbu)}]
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  report_line [format "macro %d at (%.3f, %.3f) %s: %s" $index \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $orient $name]
}

# Connect supplies by pin name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Cut rows around macros and insert taps
tapcell -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

global_connect

# Reserve room in the pin channels
# A partial blockage keeps the placer from filling the channels with unrelated
# logic, so the capture registers and the SRAM hold buffers find room there.
for {set slot 0} {$slot < 4} {incr slot} {
  set left [expr {$core_left + $slot * $slot_pitch + $macro_width + $macro_halo_um}]
  set right [expr {$left + $macro_channel_um - 2 * $macro_halo_um}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setMaxDensity $channel_blockage_density
  report_line [format "channel %d blockage %.3f to %.3f um at %d%%" $slot $left $right $channel_blockage_density]
}

# Sort ports by side
# Scan ports share the north edge east of the SRAM row with the ring, and
# chain 7, which shifts on ring_clk, sits with the ring ports.
set west_ports {clk rst_n s_tvalid s_tuser s_tlast}
set east_ports {m_tvalid m_tuser m_tlast}
set north_ports {scan_en}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend west_ports "s_tdata\[$bit\]"
  lappend east_ports "m_tdata\[$bit\]"
}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend north_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north_ports ring_clk ring_rst_n ring_in_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_ports "ring_in_data\[$bit\]"
}
lappend north_ports ring_out_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_ports "ring_out_data\[$bit\]"
}
lappend north_ports "scan_in\[7\]" "scan_out\[7\]"
set expected [concat $west_ports $east_ports $north_ports]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $expected [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

# Snap a pin centre to the tracks of its layer
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Place west pins
# clk is the southmost pin, where the ISP clock spine drops, and rst_n is next.
set y $west_pin_start_um
foreach name $west_ports {
  place_pin -pin_name $name -layer $horizontal_pin_layer \
    -location [list 0.2 [on_track $y 0.012 0.048]] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch_um}]
}
if {$y - $west_pin_pitch_um > $west_pin_ceiling_um} {
  error "floorplan: west pins reach [expr {$y - $west_pin_pitch_um}] um"
}

# Place east pins
set y $east_pin_start_um
foreach name $east_ports {
  place_pin -pin_name $name -layer $horizontal_pin_layer \
    -location [list [expr {$die_width - 0.2}] [on_track $y 0.012 0.048]] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $east_pin_pitch_um}]
}

# Place ring and scan pins east of the SRAM row
# Spread them over the free north edge on a whole number of M5 tracks.
set north_left [expr {$core_left + $row_width + $macro_halo_um}]
set north_right [expr {$core_right - $macro_halo_um}]
set north_pitch [expr {floor(($north_right - $north_left) / ([llength $north_ports] - 1) / 0.048) * 0.048}]
set north_pitch [expr {min($north_pitch, $north_pin_pitch_um)}]
if {$north_pitch < 0.096} {
  error "floorplan: [llength $north_ports] north pins do not fit east of the SRAM row"
}
set x [expr {$north_right - ([llength $north_ports] - 1) * $north_pitch}]
foreach name $north_ports {
  place_pin -pin_name $name -layer $vertical_pin_layer \
    -location [list [on_track $x 0.012 0.048] [expr {$die_height - 0.2}]] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
report_line [format "pins: %d west, %d east, %d north at %.3f um pitch" \
  [llength $west_ports] [llength $east_ports] [llength $north_ports] $north_pitch]

close $report
write_checkpoint floorplan
