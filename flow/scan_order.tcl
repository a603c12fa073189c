# Scan chain order by clock-tree leaf, and hold cells by path kind
#
# Sourced by the tree stage and the ECO stage. The stitch stage orders each
# chain as a serpentine of the placement, so most shift paths (QN to the next
# flop's SI, no logic between) crossed from one clock-tree leaf to another,
# and hold repair gave 2,430 of its 3,628 cells to them in run 12. Once the
# tree is built, restitch_by_leaf orders the registers of each leaf net
# together, so that most shift paths launch and capture on the same leaf
# buffer. Membership of the clk chains may change; their lengths stay within
# one flop of each other, and each synchronizer stays whole, first stage
# ahead of the second.

# The clock net at a register's clock pin
proc leaf_net_of {inst} {
  foreach pin {CLK CK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "scan order: [$inst getName] has no clock net"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of keyed items {x y item} in horizontal bands
proc serpentine_items {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $payload]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# The scan flop whose SI a net reaches, through buffers only
proc first_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst $net]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [first_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Remove buffers that drive nothing, repeatedly, and return how many went
proc remove_unloaded_buffers {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      # Clock buffers stay, and so do the tree builder's dummy loads (clkload*),
      # which drive nothing but balance their leaf nets: run 15's restitch
      # removed 160 of them, and the ECO stage then split six of those nets.
      set input [[$inst findITerm A] getNet]
      if {($output ne "NULL" && [$output getSigType] eq "CLOCK")
          || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Restitch every chain by clock-tree leaf
# chain_clocks gives each chain's clock in port order. Writes the chain table
# in the stitch stage's format to chain_file.
proc restitch_by_leaf {chain_clocks chain_file} {
  global block
  set dbu [$block getDefUnits]
  set flop_band [expr {round(2.16 * $dbu)}]
  set leaf_band [expr {round(15.0 * $dbu)}]

  # The registers of each clock
  set clock_of [dict create]
  foreach clock_name [lsort -unique $chain_clocks] {
    foreach cell [all_registers -cells -clock $clock_name] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
  }

  # Each chain's head net (what feeds its first SI) and tail driver
  set heads {}
  set tails {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set found [first_scan_flop [$port getNet]]
    if {$found eq ""} {
      error "scan order: scan_in\[$chain\] reaches no scan input"
    }
    lappend heads [lindex $found 1]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "scan order: scan_out\[$chain\] is not driven by a buffer"
    }
    lappend tails $driver
  }

  # Units: a single flop, or a synchronizer's stages in order
  set units [dict create]
  set synchronizers [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $clock_of $name]} {
      error "scan order: $name is on no chain clock"
    }
    set clock_name [dict get $clock_of $name]
    if {[regexp {^(.*sync_stage)\[(\d+)\]} [string map {\\ ""} $name] -> prefix stage]} {
      dict set synchronizers $prefix clock $clock_name
      dict set synchronizers $prefix stages $stage $inst
      continue
    }
    dict lappend units $clock_name [list $inst]
  }
  dict for {prefix synchronizer} $synchronizers {
    set stages [dict get $synchronizer stages]
    dict lappend units [dict get $synchronizer clock] \
      [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
  }

  # Order each clock's units: leaves in a serpentine of their centres,
  # and the units of a leaf in a serpentine of their own. A synchronizer
  # goes with its first stage's leaf.
  set ordered [dict create]
  foreach clock_name [dict keys $units] {
    set leaves [dict create]
    foreach unit [dict get $units $clock_name] {
      dict lappend leaves [[leaf_net_of [lindex $unit 0]] getName] $unit
    }
    set leaf_items {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      set items {}
      foreach unit $members {
        lassign [inst_centre [lindex $unit 0]] unit_x unit_y
        incr x $unit_x
        incr y $unit_y
        lappend items [list $unit_x $unit_y $unit]
      }
      set count [llength $members]
      lappend leaf_items [list [expr {$x / $count}] [expr {$y / $count}] [serpentine_items $items $flop_band]]
    }
    set sequence {}
    foreach members [serpentine_items $leaf_items $leaf_band] {
      lappend sequence {*}$members
    }
    dict set ordered $clock_name $sequence
    dict set ordered_leaves $clock_name [dict size $leaves]
  }

  # Cut each clock's sequence into its chains, lengths within one flop
  # A unit that does not fit in what is left of a chain waits for the next.
  set chains {}
  foreach clock_name [lsort -unique $chain_clocks] {
    set indices [lsearch -all -exact $chain_clocks $clock_name]
    set sequence [dict get $ordered $clock_name]
    set total 0
    foreach unit $sequence {
      incr total [llength $unit]
    }
    set count [llength $indices]
    set waiting {}
    set position 0
    foreach index $indices k [lsort -integer [lsearch -all $indices *]] {
      set target [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
      set members {}
      set length 0
      set still {}
      foreach unit $waiting {
        if {$length + [llength $unit] <= $target} {
          lappend members {*}$unit
          incr length [llength $unit]
        } else {
          lappend still $unit
        }
      }
      set waiting $still
      while {$length < $target && $position < [llength $sequence]} {
        set unit [lindex $sequence $position]
        incr position
        if {$length + [llength $unit] <= $target} {
          lappend members {*}$unit
          incr length [llength $unit]
        } else {
          lappend waiting $unit
        }
      }
      dict set chains $index $members
    }
    if {[llength $waiting] > 0 || $position < [llength $sequence]} {
      error "scan order: [llength $waiting] units of $clock_name left over"
    }
  }

  # Connect the chains
  set handle [open $chain_file w]
  puts $handle "# chain position instance clock parity"
  puts $handle "# parity: inversions from scan_in to the flop's QN, so the last flop's gives scan_out's"
  puts $handle "# ordered by clock-tree leaf in the tree stage (flow/scan_order.tcl)"
  set lengths {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set flops [dict get $chains $chain]
    set previous [lindex $heads $chain]
    set position 0
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      puts $handle [format "%d %d %s %s %d" $chain $position [$inst getName] [lindex $chain_clocks $chain] \
        [expr {($position + 1) % 2}]]
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        $qn connect $previous
      }
      incr position
    }
    set input [[lindex $tails $chain] findITerm A]
    $input disconnect
    $input connect $previous
    lappend lengths [llength $flops]
  }
  close $handle

  set removed [remove_unloaded_buffers]
  set report {}
  foreach clock_name [lsort -unique $chain_clocks] {
    set clock_lengths [lmap length $lengths clock $chain_clocks {expr {$clock eq $clock_name ? $length : [continue]}}]
    lappend report [format "%s: %d leaves, chains of %d to %d flops" $clock_name [dict get $ordered_leaves $clock_name] \
      [tcl::mathfunc::min {*}$clock_lengths] [tcl::mathfunc::max {*}$clock_lengths]]
  }
  lappend report "$removed buffers of the old shift paths removed"
  return $report
}

# Hold cells split by the paths they serve
# A hold cell (named hold*) counts as scan shift when the chain of hold cells
# it stands in ends only at SI pins, and as functional otherwise.
proc hold_cell_split {} {
  global block
  set shift 0
  set functional 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set current $inst
    while {1} {
      set sinks {}
      set output [[$current findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks $iterm
          }
        }
      }
      if {[llength $sinks] == 1 && [string match hold* [[[lindex $sinks 0] getInst] getName]]} {
        set current [[lindex $sinks 0] getInst]
        continue
      }
      break
    }
    set pins [lsort -unique [lmap iterm $sinks {[$iterm getMTerm] getName}]]
    if {$pins eq "SI"} {
      incr shift
    } else {
      incr functional
    }
  }
  return [list $shift $functional]
}
