# Clock tree synthesis

source flow/open.tcl
source flow/clock_summary.tcl
source flow/scan_order.tcl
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

# Estimate clock wires as routing and extraction give them
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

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

# Buffer the copies' enables
# The copies hang on the enable and test-enable nets that repair before the
# tree had buffered for one gate each, and scan_en then reached 0.38 ns of
# slew at four copies. The resizer leaves a net under case analysis alone,
# so scan_en is released for the repair.
set before_repair [llength [$block getInsts]]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
report_line "enable repair after the split added [expr {[llength [$block getInsts]] - $before_repair}] buffers"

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
# The tree builder's own spacing rule is left off, since every clock net gets
# the rule below at the end of this stage. Its dummy loads are left off too:
# a leaf net with one is no register group, so the balance passes below
# never saw it, and its split was skipped (run 17 kept 463 of them).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Leaf net helpers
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

# Split the wide leaf nets
# Sink clustering gathers a few stray registers from up to 100 um apart
# under one leaf buffer, whose wire then took 80 ps and set the insertion
# delay, and the gated trees' lower nets reached 115 um (33 of them were
# split after routing in run 11, untimed). Every tree net whose loads are
# registers alone is treated here: the registers farthest from the rest
# move, in groups within half the span limit, to copies of the net's buffer
# on the same input net, each placed at its group's centre.
# The span limit stands 3 um under the ECO stage's 30 um, since detailed
# placement after hold repair moves registers: run 17's ECO stage split a
# stage-8 leaf of exactly 30.0 um that this stage had left. A net whose
# sink slew at the slow corner exceeds 40 ps on the estimate is halved by x
# as well, whatever its span: run 17's packing-register net, 13.7 um wide
# with 18 registers, read 79.8 ps here and 63.2 ps routed, and the ECO
# stage split it for its 55 ps limit.
# A leaf net left whole keeps the tree builder's buffer, which in a gated
# tree stands at a node of the tree's own pattern: in run 20, 18 of 776 leaf
# buffers stood 15 to 57 um from their registers' centre, and the ECO stage
# split the leaf whose buffer stood 49.7 um from its 4 registers, for a sink
# slew of 71.2 ps once routed. A buffer more than 10 um from its registers'
# centre moves to it; 743 of those 776 stood within 10 um, where legalization
# alone sets the distance.
set leaf_span_um 27.0
set leaf_offset_um 10.0
set split_slew_ps 40.0
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
set slow_leaf_nets [dict create]
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_register_clock"] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $split_slew_ps} {
    dict set slow_leaf_nets [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]] $slew
  }
}
set leaf_limit [expr {round($leaf_span_um * $dbu)}]
set leaf_offset_limit [expr {round($leaf_offset_um * $dbu)}]
set centred_leaves 0
set split_nets 0
set leaf_copies 0
set slow_splits 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set sinks {}
  set driver ""
  set registers_only 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set registers_only 0
    } else {
      lappend sinks $iterm
    }
  }
  set slow [dict exists $slow_leaf_nets [string map {\\ ""} [$net getName]]]
  if {$driver eq "" || !$registers_only || ![string match BUF* [[$driver getMaster] getName]]
      || [llength $sinks] == 0} {
    continue
  }
  if {[llength $sinks] < 2 || ([sink_span $sinks] <= $leaf_limit && !$slow)} {
    # Bring a far leaf buffer to its registers
    lassign [$driver getLocation] driver_x driver_y
    set centre_x 0
    set centre_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr centre_x $x
      incr centre_y $y
    }
    set offset [expr {abs($driver_x - $centre_x / [llength $sinks]) + abs($driver_y - $centre_y / [llength $sinks])}]
    if {$offset > $leaf_offset_limit} {
      place_at_centre $driver $sinks
      incr centred_leaves
    }
    continue
  }
  incr split_nets
  set input_net [[$driver findITerm A] getNet]
  set part 0
  if {$slow && [sink_span $sinks] <= $leaf_limit} {
    # Halve a slow net by x: the east half moves to a copy of its buffer
    set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set far [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    set sinks [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    incr part
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part$part"]
    set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $far
    incr leaf_copies
    incr slow_splits
  }
  while {[llength $sinks] > 1 && [sink_span $sinks] > $leaf_limit} {

    # Take the sink farthest from the others' centre and its neighbours
    set centre_x 0
    set centre_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr centre_x $x
      incr centre_y $y
    }
    set centre_x [expr {$centre_x / [llength $sinks]}]
    set centre_y [expr {$centre_y / [llength $sinks]}]
    set far ""
    set far_distance -1
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance > $far_distance} {
        set far $iterm
        set far_distance $distance
      }
    }
    lassign [[$far getInst] getLocation] far_x far_y
    set group {}
    set rest {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $far_x) + abs($y - $far_y) <= $leaf_limit / 2} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }

    # Drive the group from a copy of the net's buffer
    incr part
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part$part"]
    set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $group
    incr leaf_copies
    set sinks $rest
  }
  if {[llength $sinks] > 0} {
    place_at_centre $driver $sinks
  }
}
report_line "split $split_nets register nets wider than $leaf_span_um um or with a sink over $split_slew_ps ps ($slow_splits for slew) with $leaf_copies more buffers"
report_line "moved $centred_leaves leaf buffers more than $leaf_offset_um um from their registers' centre to it"
detailed_placement


# Time with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $func_scan_sdc
estimate_parasitics -placement

# Collect the ungated tree nets
# The SRAMs and the register groups below are hung on these. Nets that
# drive an SRAM are left out, so that no group is hung on an SRAM's tap.
proc ungated_nets {} {
  global block
  set found {}
  set queue [list [$block findNet clk_root]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set macro 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {!$macro} {
      lappend found $net
    }
  }
  return $found
}
set ungated [ungated_nets]
report_line "[llength $ungated] ungated clk tree nets"

# Tap a load onto the tree through a buffer of its own
# The buffer stands beside the tapped net's sink nearest the load and
# drives the long wire itself. Placed at the load, its wire loaded the
# tapped net and slowed every register below it (104 ps of skew). The four
# nets whose driver arrival plus the buffer's delay is nearest the target
# are tried in turn, and the measured best is kept. When it lands more than
# 5 ps off, four more nets are tried with the prediction corrected by that
# error (the SRAM taps landed 5 to 16 ps late with a single round, since the
# SRAM clock pin slows its buffer). The kept error is left in tap_error.
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_delay_ps 35.0
set tap_reach_um 60.0
proc tap_tree {name load measure_pin target skip_net {offset 0.0}} {
  global block tap_master tap_delay_ps tap_reach_um ungated dbu tap_error
  set buffer [odb::dbInst_create $block $tap_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $load connect $buffer_net
  set load_box [$load getBBox]

  set candidates {}
  foreach net $ungated {
    if {$net eq $skip_net} {
      continue
    }
    set driver_pin ""
    set tap ""
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver_pin [get_pins -quiet "[[$iterm getInst] getName]/Y"]
        continue
      }
      set sink_distance [expr {(abs($x - [$load_box xMin]) + abs($y - [$load_box yMin])) / double($dbu)}]
      if {$sink_distance < $distance} {
        set distance $sink_distance
        set tap [list $x $y]
      }
    }
    if {[llength $driver_pin] == 1 && $tap ne "" && $distance <= $tap_reach_um} {
      lappend candidates [list [expr {[clock_arrival $driver_pin] + $tap_delay_ps + $offset}] $net $distance $tap]
    }
  }
  set correction 0.0
  if {[llength $candidates] == 0} {
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    error "cts: no ungated tree net within $tap_reach_um um of $name"
  }

  set best ""
  set best_error 1e9
  set tried {}
  for {set round 0} {$round < 2} {incr round} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate predicted net distance tap
      if {[lsearch -exact $tried $net] < 0} {
        lappend ranked [list [expr {abs($predicted + $correction - $target)}] $net $distance $tap]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
      lassign $candidate predicted_error net distance tap
      lappend tried $net
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $buffer setLocation {*}$tap
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set error [expr {[clock_arrival [get_pins $measure_pin]] - $target}]
      if {abs($error) < abs($best_error)} {
        set best $net
        set best_error $error
        set best_distance $distance
        set best_tap $tap
      }
    }
    if {abs($best_error) <= 5.0} {
      break
    }
    set correction [expr {$correction + $best_error}]
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
  $buffer setLocation {*}$best_tap
  set tap_error $best_error
  return [format "on %s, %.1f um away, %+.1f ps from the target" [$best getName] $best_distance $best_error]
}

# Remove tree buffers left driving nothing, up the tree
proc prune_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
        || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

# The registers below a clock gate, through its tree's buffers
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gated_registers $output]
      }
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# The clk register groups that can move as a whole
# Each is {name handle own_net registers}: a clock gate, moved by its clock
# input, or an ungated leaf net, moved by its buffer's input.
proc register_groups {} {
  global block
  set groups {}
  foreach net [ungated_nets] {
    set driver ""
    set leaf 1
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
        set leaf 0
        break
      }
      lappend pins $pin
    }
    if {$leaf && $driver ne "" && [llength $pins] > 0 && [string match BUF* [[$driver getMaster] getName]]
        && [$net getName] ne "clk_root"} {
      lappend groups [list [$net getName] [$driver findITerm A] $net $pins]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set pins [gated_registers $gated]
    if {[llength $pins] > 0} {
      lappend groups [list [$inst getName] [$inst findITerm CLK] "" $pins]
    }
  }
  return $groups
}

# Balance the register groups into a window
# In run 11 the tree came out 83.7 ps wide (268.4 to 352.1 ps) after moving
# only the groups more than 20 ps after the mean, and routing widened it by
# 7.5 ps at the early end and 8.6 ps at the late end, to 99.8 ps. Every
# group is now brought inside a window 55 ps wide, which leaves 25 ps under
# the skew limit of the requirements' clock distribution target. The window
# ends 45 ps under the insertion limit. With 270 to 325 ps and the clock
# wires at double spacing, the first pass moved 37 groups up into the window
# (run 19e), each through a buffer of its own, and 250 to 305 ps moved 5 for
# 16 ps less insertion, 315 fewer hold cells and 32 fewer clock cells
# (run 19f). A group outside it moves to the tree net that brings it 10 ps
# inside the window (or centres it when it is wider than the window), and the
# move stands when it lands the group inside the window or nearer its aim.
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set window_high_ps [expr {$insertion_limit_ps - 45.0}]
set window_low_ps [expr {$window_high_ps - ($skew_limit_ps - 25.0)}]
set window_inset_ps 10.0
set balance_moves 0
proc balance_pass {pass} {
  global ungated window_high_ps window_low_ps window_inset_ps balance_moves
  set outside 0
  set moved 0
  foreach group [register_groups] {
    lassign $group name handle own_net pins
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
      }
    }
    set shift_low [expr {$window_low_ps - $low}]
    set shift_high [expr {$window_high_ps - $high}]
    if {$shift_low <= 0.0 && $shift_high >= 0.0} {
      continue
    }
    incr outside
    set room [expr {$shift_high - $shift_low}]
    if {$room < 0.0} {
      set shift [expr {($shift_low + $shift_high) / 2.0}]
    } elseif {$shift_high < 0.0} {
      set shift [expr {$shift_high - min($window_inset_ps, $room / 2.0)}]
    } else {
      set shift [expr {$shift_low + min($window_inset_ps, $room / 2.0)}]
    }
    if {$shift < 0.0} {
      set measure $high_pin
      set target [expr {$high + $shift}]
    } else {
      set measure $low_pin
      set target [expr {$low + $shift}]
    }
    set handle_pin [get_pins "[[$handle getInst] getName]/[[$handle getMTerm] getName]"]
    set offset [expr {[clock_arrival [get_pins $measure]] - [clock_arrival $handle_pin]}]
    set parent [$handle getNet]
    set parent_name [$parent getName]
    set before_error [expr {-$shift}]
    set ungated [ungated_nets]
    $handle disconnect
    set buffer_name balance_buffer_$balance_moves
    incr balance_moves
    if {[catch {tap_tree $buffer_name $handle $measure $target $own_net $offset} result]} {
      $handle connect $parent
      report_line [format "pass %d: %s (%.1f to %.1f ps) not moved: %s" $pass $name $low $high $result]
      continue
    }
    global tap_error block
    set landed_low [expr {$low + $shift + $tap_error}]
    set landed_high [expr {$high + $shift + $tap_error}]
    set inside [expr {$landed_low >= $window_low_ps && $landed_high <= $window_high_ps}]
    if {!$inside && abs($tap_error) >= abs($before_error)} {
      set buffer [$block findInst $buffer_name]
      set buffer_net [[$buffer findITerm Y] getNet]
      $handle disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $handle connect $parent
      report_line [format "pass %d: %s (%.1f to %.1f ps) not moved, the best tap %s" $pass $name $low $high $result]
      continue
    }
    prune_unloaded $parent
    set ungated [ungated_nets]
    report_line [format "pass %d: %s (%.1f to %.1f ps, aim %+.1f ps) moved off %s through its own buffer %s" \
      $pass $name $low $high $shift $parent_name $result]
    incr moved
  }
  estimate_parasitics -placement
  report_line "pass $pass: $outside groups outside $window_low_ps to $window_high_ps ps, $moved moved"
  return $outside
}
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[balance_pass $pass] == 0} {
    break
  }
}

# Tap each SRAM about 40 ps early
set sram_lead_ps 40.0
set ungated [ungated_nets]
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
  set target [expr {$sum / $count - $sram_lead_ps}]
  set index [lsearch $parked $inst]
  set result [tap_tree sram_clock_buffer_$index [$inst findITerm clk] "[$inst getName]/clk" $target ""]
  set ungated [ungated_nets]
  report_line "[$inst getName] clock through its own buffer $result"
}

# One more pass for the load that the SRAM taps added
balance_pass 4
detailed_placement
estimate_parasitics -placement

# Order the scan chains by leaf, before hold repair
set chain_clocks {clk clk clk clk clk clk clk ring_clk}
foreach line [restitch_by_leaf $chain_clocks $build_dir/cts/chains.txt] {
  report_line "scan order: $line"
}
report_line "scan order: chain table in $build_dir/cts/chains.txt"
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
    if {[regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|balance_buffer|.*_root_buffer|.*_copy[0-9]+$|.*_part[0-9]+$)} $name]} {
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
lassign [hold_cell_split] shift_holds functional_holds
report_line "hold cells: $shift_holds on scan shift paths, $functional_holds on functional paths"
report_line [format "SLVT share %.1f%% of %d cells without taps (LVT %d, RVT %d, SLVT %d)" \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}] $logic_cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]

# Route the clk nets at double spacing on M4 to M7
# Signal wires next to a clock wire add coupling capacitance that the
# estimate cannot know and that detailed routing changes from run to run: on
# clock nets whose routes were the same length in runs 14 and 17, the
# extracted capacitance of nets at the default spacing changed by -25% to
# +40% (clknet_1_0_0_clk_root +25%, 8.8 ps later at its sink), and that of
# nets at double spacing by -4% to +11%. M1 to M3 keep the default rule, for
# pin access at the registers. The ring_clk nets keep it too: their 32 gated
# gain trees meet at the ring node, where the global route after repair
# overflowed with every clock net at double spacing, and ring_clk runs at
# 100 MHz.
create_ndr -name clock_spacing -spacing {M4:M7 *2} -width {M4:M7 *1}
set clock_rule [$block findNonDefaultRule clock_spacing]
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set clocks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend clocks [$bterm getName]
  }
  if {"clk" in $clocks} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
set unruled 0
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered -clock clk] -filter "is_register_clock"] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getNonDefaultRule] eq "NULL"} {
    incr unruled
  }
}
report_line "clock spacing rule on $ruled clk nets; $unruled clk register clock pins on nets without it"
max_clock_sink_slew
close $report

write_checkpoint cts
