# Scan chain stitching

source flow/open.tcl
open_checkpoint global_place
read_constraints
open_report stitch

set db [ord::get_db]
set block [ord::get_db_block]
set pixel_chains 7
set ring_chain 7
set band_um 2.16

# Release the tie net so that its scan inputs can move
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "stitch: no net scan_tie_low"
}
$tie_net setDoNotTouch 0

# Sort scan flops by clock
set pixel_flops [dict create]
set ring_flops [dict create]
foreach cell [all_registers -cells -clock clk] {
  dict set pixel_flops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [all_registers -cells -clock ring_clk] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
# Repair may have resized a scan flop, so every SDFH drive strength counts.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
report_line "[llength $scan_flops] scan flops"

# Group synchronizer stages into units
# A synchronizer's stages stay next to each other in their chain, first stage
# ahead of the second. The first stage's QN then feeds only the next flop in
# both modes, and no chain can end on a first stage.
set units [dict create pixel {} ring {}]
set synchronizers [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $pixel_flops $name] && [dict exists $ring_flops $name]} {
    error "stitch: $name is clocked by both clocks"
  }
  if {[dict exists $pixel_flops $name]} {
    set domain pixel
  } elseif {[dict exists $ring_flops $name]} {
    set domain ring
  } else {
    error "stitch: $name is clocked by neither clk nor ring_clk"
  }
  if {[regexp {^(.*sync_stage)\[(\d+)\]} [string map {\\ ""} $name] -> prefix stage]} {
    dict set synchronizers $prefix domain $domain
    dict set synchronizers $prefix stages $stage $inst
    continue
  }
  dict lappend units $domain [list $inst]
}
dict for {prefix synchronizer} $synchronizers {
  set stages [dict get $synchronizer stages]
  set members [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
  if {[llength $members] < 2} {
    error "stitch: synchronizer $prefix has [llength $members] stage"
  }
  dict lappend units [dict get $synchronizer domain] $members
}
report_line "[dict size $synchronizers] synchronizers kept as whole units"

# Locate a unit by its first flop
proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units in a serpentine of horizontal bands
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $unit]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Cut the pixel flops into vertical strips of equal length
set dbu [$block getDefUnits]
set band [expr {round($band_um * $dbu)}]
set keyed {}
foreach unit [dict get $units pixel] {
  lappend keyed [list [lindex [unit_location $unit] 0] $unit]
}
set pixel_units [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set pixel_total 0
foreach unit $pixel_units {
  incr pixel_total [llength $unit]
}
set chains {}
set members {}
set count 0
set chain 0
foreach unit $pixel_units {
  lappend members $unit
  incr count [llength $unit]
  if {$chain < $pixel_chains - 1 && $count >= round(($chain + 1) * double($pixel_total) / $pixel_chains)} {
    lappend chains [serpentine $members $band]
    set members {}
    incr chain
  }
}
lappend chains [serpentine $members $band]
lappend chains [serpentine [dict get $units ring] $band]
if {[llength $chains] != $pixel_chains + 1} {
  error "stitch: built [llength $chains] chains"
}

# Return the net on an output pin, creating one if it has none
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Find the tie cell that drives a net, if any
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Stitch each chain
file mkdir $build_dir/stitch
set order [open $build_dir/stitch/chains.txt w]
puts $order "# chain position instance clock parity"
puts $order "# parity: inversions from scan_in to the flop's QN, so the last flop's gives scan_out's"
set buffer_master [$db findMaster [lindex $buffer_cell 0]]
set freed_ties {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [concat {*}[lindex $chains $chain]]
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]

  # Connect scan_in to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "stitch: no port scan_in\[$chain\]"
  }
  set previous_net [$scan_in getNet]

  # Chain the flops, QN to the next SI
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    puts $order [format "%d %d %s %s %d" $chain $position [$inst getName] $clock [expr {($position + 1) % 2}]]
    set previous_net [output_net $inst QN]
    incr position
  }

  # Drive scan_out from the last flop
  # Synthesis left a port buffer fed by the tie-low net. The buffer stays as
  # the port's driver and takes the last QN instead of the tie.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "stitch: scan_out\[$chain\] has no driver"
  }
  if {[string match TIE* [[$driver getMaster] getName]]} {
    lappend freed_ties $driver
    [$driver findITerm [lindex $tie_low_cell 1]] disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm [lindex $buffer_cell 2]] connect $out_net
    set driver $buffer
  }
  set buffer_input [$driver findITerm [lindex $buffer_cell 1]]
  if {$buffer_input eq "NULL"} {
    error "stitch: scan_out\[$chain\] is driven by [[$driver getMaster] getName]"
  }
  set old_net [$buffer_input getNet]
  if {$old_net ne "NULL"} {
    lappend freed_ties [tie_driver $old_net]
  }
  $buffer_input disconnect
  $buffer_input connect $previous_net
  set pin_box [$scan_out getBBox]
  $driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $band}]
  $driver setPlacementStatus PLACED

  report_line [format "chain %d on %s: %d flops, scan_out after %d inversions (%s)" \
    $chain $clock [llength $flops] [llength $flops] [expr {[llength $flops] % 2 ? "odd" : "even"}]]
}
close $order

# Remove tie cells left without loads
foreach tie [lsort -unique $freed_ties] {
  if {$tie eq "NULL"} {
    continue
  }
  set net [[$tie findITerm [lindex $tie_low_cell 1]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  report_line "removed tie cell [$tie getName], which drove only scan_out"
  odb::dbInst_destroy $tie
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# Check that no scan input is left on the tie
set left [llength [$tie_net getITerms]]
if {$left > 1} {
  error "stitch: [expr {$left - 1}] pins remain on scan_tie_low"
}
set scan_tie [$block findInst scan_tie_low]
if {$scan_tie ne "NULL"} {
  odb::dbInst_destroy $scan_tie
}
odb::dbNet_destroy $tie_net

# Report chain balance
set pixel_lengths [lmap chain [lrange $chains 0 [expr {$pixel_chains - 1}]] {llength [concat {*}$chain]}]
report_line [format "pixel chains %d to %d flops, ring chain %d flops" \
  [tcl::mathfunc::min {*}$pixel_lengths] [tcl::mathfunc::max {*}$pixel_lengths] \
  [llength [concat {*}[lindex $chains $ring_chain]]]]
report_line "chain order in $build_dir/stitch/chains.txt"
close $report

global_connect
write_checkpoint stitch
