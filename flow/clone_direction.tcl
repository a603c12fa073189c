# Direction register cloning

set block [ord::get_db_block]

# Follow a net through buffers to its leaf loads
proc buffer_tree {net} {
  set buffers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [buffer_tree [$output getNet]] inner_buffers inner_leaves
          lappend buffers {*}$inner_buffers
          lappend leaves {*}$inner_leaves
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  return [list $buffers $leaves]
}

# Split loads by halving the longer side until each group is small enough
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Find the centre of a group of loads
proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set direction_flops [get_cells -filter "ref_name =~ SDFH*" $clone_pattern]
if {[llength $direction_flops] == 0} {
  error "clone: no register matches $clone_pattern"
}
puts "clone: [llength $direction_flops] registers match $clone_pattern"

# Pick the bits that placed timing says need copies
set chosen {}
set removed_buffers {}
set clone_report {}
foreach flop $direction_flops {
  set inst [sta::sta_to_db_inst $flop]
  set slack [get_property [get_pins -of_objects $flop -filter "direction == output"] slack_max]
  lassign [buffer_tree [[$inst findITerm QN] getNet]] buffers leaves
  set line [format "%-44s %4d loads behind %3d buffers, slack %7.1f ps" \
    [$inst getName] [llength $leaves] [llength $buffers] $slack]
  if {[llength $leaves] <= $clone_cluster_loads || $slack > $clone_slack_margin_ps} {
    lappend clone_report "$line, kept"
    continue
  }
  lappend chosen $inst $line
  lappend removed_buffers {*}$buffers
}

# Remove the synthesis buffers behind the chosen bits
# ABC buffered the fanout with no idea of placement, and the loads are grouped
# by place only once the register drives them directly. remove_buffers with an
# empty list would strip every buffer in the design, so it runs only on a tree.
if {[llength $removed_buffers] > 0} {
  set buffer_cells [get_cells [lmap inst $removed_buffers {$inst getName}]]
  if {[llength $buffer_cells] != [llength $removed_buffers]} {
    error "clone: found [llength $buffer_cells] of [llength $removed_buffers] buffers by name"
  }
  puts "clone: removing [llength $buffer_cells] synthesis buffers behind [expr {[llength $chosen] / 2}] bits"
  remove_buffers {*}$buffer_cells
}

# Give each group of loads but the nearest its own copy of the register
set clone_count 0
foreach {inst line} $chosen {
  set net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set groups [split_loads $loads $clone_cluster_loads]
  lassign [$inst getLocation] flop_x flop_y
  set distances [lmap group $groups {
    lassign [centre $group] x y
    expr {abs($x - $flop_x) + abs($y - $flop_y)}
  }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set index 0
  foreach group $groups {
    if {$index != $nearest} {
      set name "[regsub {\$_.*$} [$inst getName] {}]_clone$index"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK D SE SI} {
        set input_net [[$inst findITerm $pin] getNet]
        if {$input_net eq "NULL"} {
          continue
        }
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        [$clone findITerm $pin] connect $input_net
        $input_net setDoNotTouch $kept
      }
      set clone_net [odb::dbNet_create $block ${name}_q]
      [$clone findITerm QN] connect $clone_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clone_count
    }
    incr index
  }
  lappend clone_report "$line, split into [llength $groups]"
}

global_connect
puts "clone: added $clone_count clones"
