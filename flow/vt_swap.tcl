# Threshold swap on a routed database
#
# Each cell of the kit comes in three thresholds (RVT, LVT and SLVT, slowest
# first) with the same outline and pins, so a cell can take a faster
# threshold without any change to placement or wiring. The ECO stage swaps on
# its finished, extracted database, after the reroute has changed the
# parasitics that its repair saw.
#
# Each round finds every endpoint below the margin at the slow corner, takes
# its worst path, and moves the logic cell with the largest stage delay on
# that path one threshold faster. Registers and clock cells are left alone.
# Rounds stop once the worst setup slack reaches the margin, when no path has
# a cell left to swap, or after max_rounds. Sourced by flow/eco.tcl.
#
# extract_parasitics drops the routed wires' patches from the session's
# database, so the swaps are listed and applied by flow/eco_swap.tcl to the
# database that the ECO stage wrote before extracting.

# The master one threshold faster, or "" if there is none
proc faster_threshold {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} {
    set faster ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    set faster ${stem}SL
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL" || [llength [get_lib_cells -quiet */$faster]] == 0} {
    return ""
  }
  return $faster
}

# Stage delay of each logic cell on a path, worst first: {instance delay}
# pins runs from the endpoint back to the clock source, as a path lists them.
proc path_stage_delays {pins} {
  set stages {}
  set output ""
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set output $pin
      continue
    }
    if {$output eq "" || $direction ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_full_name $inst] ne [get_full_name [get_cells -of_objects $output]]} {
      set output ""
      continue
    }
    set delay [expr {max([get_property $output arrival_max_rise] - [get_property $pin arrival_max_rise],
                         [get_property $output arrival_max_fall] - [get_property $pin arrival_max_fall])}]
    lappend stages [list [get_full_name $inst] $delay]
    set output ""
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# Swap until setup at the corner reaches margin_ps. Returns the swaps made,
# each as {instance from_master to_master}, in order.
proc swap_threshold_on_failing_paths {corner margin_ps max_rounds} {
  set block [ord::get_db_block]
  set swaps {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set worst [worst_slack -max -corner $corner]
    if {$worst >= $margin_ps} {
      break
    }
    set path_ends [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 1000 \
      -endpoint_path_count 1 -corner $corner]
    # Copy the paths first: a timing query or a swap frees the paths that
    # find_timing_paths returned.
    # A path end's slack is in seconds.
    set paths [lmap path_end $path_ends {list [expr {[$path_end slack] * 1e12}] [[$path_end path] pins]}]
    set path_count [llength $path_ends]
    unset path_ends
    set chosen {}
    foreach path $paths {
      lassign $path path_slack pins
      foreach stage [path_stage_delays $pins] {
        lassign $stage name delay
        if {[dict exists $chosen $name]} {
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set from [[$inst getMaster] getName]
        set to [faster_threshold $from]
        if {$to eq ""} {
          continue
        }
        dict set chosen $name [list $from $to $delay $path_slack]
        break
      }
    }
    set swapped [dict keys $chosen]
    dict for {name choice} $chosen {
      lassign $choice from to delay path_slack
      replace_cell $name [lindex [get_lib_cells */$to] 0]
      lappend swaps [list $name $from $to]
      report_line [format "threshold swap round %d: %s %s to %s (stage %.1f ps, path slack %.1f ps)" \
        $round $name $from $to $delay $path_slack]
    }
    if {[llength $swapped] == 0} {
      report_line [format "threshold swap round %d: no cell left to swap on %d paths, worst setup %.1f ps" \
        $round $path_count $worst]
      break
    }
  }
  return $swaps
}

# Swap the drivers of nets over the slew limit one threshold faster, until
# none is left or for max_rounds. Returns the swaps made, as above, with the
# database's instance names.
proc swap_threshold_on_slow_nets {max_rounds} {
  set swaps {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[sta::max_slew_violation_count] == 0} {
      break
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set from [[$inst getMaster] getName]
      set to [faster_threshold $from]
      if {$to eq ""} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
      lappend swaps [list [$inst getName] $from $to]
      report_line "slew swap round $round: $name $from to $to"
      incr swapped
    }
    if {$swapped == 0} {
      report_line "slew swap round $round: no driver left to swap, [sta::max_slew_violation_count] slew violations"
      break
    }
  }
  return $swaps
}
