# Timing ECO on the routed design

source flow/open.tcl
source flow/scan_order.tcl
source flow/vt_swap.tcl
open_checkpoint route
set ::clock_tree_built 1
read_constraints
open_report eco

set block [ord::get_db_block]
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]

# Extract with the kit's rules
# Sign-off extracts with the same rules on ASAP7. Its own SPEF is not read,
# since once this stage has run it describes the final database, not the
# routed one.
set route_db $build_dir/route/$design_name.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/$design_name.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/eco/$design_name.spef
}

# Hold from scan_en
# The functional constraints hold scan_en low, and the shift mode times it
# from a minimum delay of 0 against each clock's mean arrival. Released here
# with that minimum delay alone, its paths to the scan flip-flops' SE pins and
# the clock gates' test enables join the hold repair below, with no setup
# check. On the tree stage's estimate of run 22, 9 of them were below 0 ps at
# FF, the worst -19.4 ps at a ring_clk register clocked 33 ps after the mean.
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $scan_enable_port]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports $scan_enable_port]
report_timing_summary "routed"

# Count what is left to fix
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
report_line [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slew_violations $capacitance_violations]

lassign [hold_cell_split] shift_holds functional_holds
report_line "routed database: hold cells $shift_holds on scan shift paths, $functional_holds on functional paths"

# Clock nets with slow sinks
# Sign-off limits the slew at every register clock pin to 60 ps at the
# typical corner. Routed wire sets most of it, so the slow corner read 2 to
# 3.5 ps above the typical corner on run 12's final database, where one
# packing-register net of 18 sinks and 88 um of wire reached 61.1 ps. A net
# whose sink exceeds 55 ps at the slow corner is split below.
set clock_slew_limit_ps 55.0
set slow_clock_nets [dict create]
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_register_clock"] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_limit_ps} {
    # Keyed by the name without the database's escapes
    set net [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]]
    if {![dict exists $slow_clock_nets $net] || [dict get $slow_clock_nets $net] < $slew} {
      dict set slow_clock_nets $net $slew
    }
  }
}
dict for {net slew} $slow_clock_nets {
  report_line [format "clock net %s: sink slew %.1f ps at the slow corner (limit here %.0f ps)" $net $slew $clock_slew_limit_ps]
}

# Copy the database through when nothing fails
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $capacitance_violations == 0
    && [dict size $slow_clock_nets] == 0} {
  report_line "nothing to fix, routed database copied through unchanged"
  close $report
  close [open $build_dir/eco/threshold_swaps.txt w]
  file copy -force $route_db $build_dir/eco/$design_name.odb
  file copy -force $build_dir/route/$design_name.def $build_dir/eco/$design_name.def
  # A copy keeps the routed files' dates, older than this stage's input
  # stamp, and make then ran the stage again before every later step.
  foreach copied [list $build_dir/eco/$design_name.odb $build_dir/eco/$design_name.def] {
    file mtime $copied [clock seconds]
  }
  puts "eco: wrote $build_dir/eco/$design_name.odb"
  exit 0
}

# Record the placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed parasitics
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_route -start_incremental

# Split wide clock leaves
# The tree stage splits every tree net of registers alone wider than 30 um.
# This catches any that repair and legalization have widened since: in run
# 11, when the tree stage split only the tree builder's leaf nets, a gated
# tree's net 47 um wide across an SRAM had 98 ps of clock slew at the typical
# corner. The registers farthest from the rest move to a copy of the net's
# buffer on the same input net. Nets with a sink over the slew limit above
# are split the same way, whatever their span. The splits come before the
# repair, so that hold is repaired on the changed clocks: split after it in
# run 12, the packing net's registers were clocked earlier than the repair
# had seen, and a shift path from one of them missed hold at the fast corner
# by 0.07 ps after the reroute.
set leaf_limit [expr {round(30.0 * [$block getDefUnits])}]
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set driver ""
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set buffered 1
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || $buffered || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2
      || ([sink_span $sinks] <= $leaf_limit && ![dict exists $slow_clock_nets [string map {\\ ""} [$net getName]]])} {
    continue
  }
  set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set near [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set far [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco_part"]
  set copy_net [odb::dbNet_create $block "[$net getName]_eco_part"]
  $copy_net setSigType CLOCK
  $copy_net setNonDefaultRule [$net getNonDefaultRule]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at_centre $copy $far
  place_at_centre $driver $near
  report_line [format "clock leaf %s split, %.1f um wide, %d and %d registers" [$net getName] \
    [expr {[sink_span $sinks] / double([$block getDefUnits])}] [llength $near] [llength $far]]
  incr split_nets
}
if {$split_nets > 0} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_eco_part [$inst getName]]
        && ![string match clkbuf* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
report_line "split $split_nets clock leaves wider than 30 um or with slow sinks"

# Repair
# Nets made or changed since the extraction are timed without their new
# wire: a split net's copy as if its wire were nil and the net it left with
# its old wire. The tree stage splits every net that this stage would, so
# that no clock net should be split here.
repair_design
# The margin covers the change of parasitics when every net is routed again.
# That cost 3.4 to 4.7 ps of setup slack on the repaired paths in run 12, and
# 14 ps on two stage-3 carry-save paths in run 14 (-4.1 ps after the reroute
# with a margin of 10 ps).
# New nets made by buffering stopped the resizer with RSZ-0074 (a net whose
# global route did not reach its pins), so setup is repaired by sizing alone.
set eco_setup_margin_ps 20
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_dont_use [get_lib_cells HB*]

# Legalize new and resized cells only
# Unchanged cells are locked so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changes
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
report_line "repair added $added cells and changed $changed"
lassign [hold_cell_split] shift_holds functional_holds
report_line "after repair: hold cells $shift_holds on scan shift paths, $functional_holds on functional paths"

global_route -end_incremental

# Reroute every signal net along its guides
# An incremental detailed route that kept the untouched nets' wiring stopped
# with DRT-1231 (no access point on an unchanged flop's scan enable) after
# 40 minutes, and an earlier one with a segmentation fault.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
report_line "rerouting $rerouted nets"
detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
report_line "detailed route: [drt::detailed_route_num_drvs] DRC markers"

# Fill and write before extraction
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_[vt_suffix $flavour] FILLERxp5_ASAP7_75t_[vt_suffix $flavour]
}
filler_placement $fill_cells
global_connect
write_checkpoint eco
write_def $build_dir/eco/$design_name.def

# Time the result
# extract_parasitics drops the routed wires' patches in this session, so
# the database and the DEF are written above, before it. In run 16, written
# after it, the database lost its min-area patches, and sign-off's routing,
# drc and lvs checks failed.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/$design_name.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/eco/$design_name.spef
}
report_timing_summary "after ECO"

# Threshold swap on the routed wires
# Routing every net again moves setup on the repaired paths by more than the
# repair's margin: run 15 ended at -1.3 ps on a stage-3 carry-save path after
# a repair to 20 ps, and sign-off read the same figure. A cell that takes a
# faster threshold keeps its outline and pins, so the swap needs no new
# wiring and the extraction above stays valid. On run 15's database, 7 swaps
# at this margin took setup at SS from -1.3 to +12.3 ps with hold unchanged.
# The swaps are timed here and written to a list, which flow/eco_swap.tcl
# applies to the database written above, whose wires keep their patches.
set vt_swap_margin_ps 10
set swap_list [swap_threshold_on_failing_paths $slow_corner $vt_swap_margin_ps 30]
set swaps [llength $swap_list]

# Swap the drivers of nets left over the slew limit
# The reroute can leave a long net over the limit: run 20 ended with a ring
# configuration register driving 115 um of wire at 349 ps of slew at SS
# (limit 320 ps), which its SLVT twin brings to 301 ps without a new wire.
set slew_swap_list [swap_threshold_on_slow_nets 3]
lappend swap_list {*}$slew_swap_list
report_line "slew swap: [llength $slew_swap_list] drivers made faster"
set swap_file [open $build_dir/eco/threshold_swaps.txt w]
foreach swap $swap_list {
  puts $swap_file $swap
}
close $swap_file
report_line "threshold swap: $swaps cells made faster, to a setup margin of $vt_swap_margin_ps ps"
report_timing_summary "after threshold swap"
report_line [format "after threshold swap: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
