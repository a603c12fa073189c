# Hand-off views

source flow/open.tcl
set_thread_count 4

set views_dir $build_dir/views
file mkdir $views_dir
set spef $views_dir/$design_name.spef

proc fail {text} {
  puts "views: FAIL $text"
  exit 1
}

proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written or is empty"
  }
  puts "views: wrote $file ([file size $file] bytes)"
}

proc read_parasitics {corners} {
  global spef
  if {![file exists $spef]} {
    fail "$spef is missing, run the func session first"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Pick the session
# Every corner gets a session of its own, because with both corners loaded
# write_timing_model gives the fast model the slow clock-to-output times.
# The func session writes the SPEF that the others read, so it runs first.
set session [expr {[info exists ::env(VIEWS_SESSION)] ? $::env(VIEWS_SESSION) : ""}]
set model_corners [list $slow_corner TT $fast_corner]
set sessions [list func shift {*}$model_corners]
if {$session ni $sessions} {
  fail "set VIEWS_SESSION to one of $sessions"
}
puts "views: $session session on $build_dir/final/$design_name.odb"

# Load the libraries and the database
if {$session in $model_corners} {
  read_corner_libraries [list $session]
  read_db $build_dir/final/$design_name.odb
} else {
  open_checkpoint final
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# Find out whether the database is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Refuse a placed database
# VIEWS_PLACEMENT_ESTIMATE=1 lets the views be tried on a placed database,
# with estimated parasitics in place of extraction. Such views are never
# handed off, and a routed database always gets extracted ones.
set placement_estimate [expr {[info exists ::env(VIEWS_PLACEMENT_ESTIMATE)] && $::env(VIEWS_PLACEMENT_ESTIMATE)}]
if {$routed && $placement_estimate} {
  fail "VIEWS_PLACEMENT_ESTIMATE is set, but the database is routed"
}
if {!$routed && !$placement_estimate} {
  fail "the database has no signal wiring, so there are no parasitics to extract"
}

if {$session eq "func"} {
  # Write the abstract
  set lef $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  check_view $lef

  # Collect the layers of each LEF pin
  set pin ""
  set pin_layers [dict create]
  set lef_file [open $lef]
  foreach line [split [read $lef_file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set pin_layers $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict lappend pin_layers $pin $layer
    }
  }
  close $lef_file

  # Check every port and the supply pins
  set supply_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name] || ![llength [dict get $pin_layers $name]]} {
      fail "$lef has no shape for pin $name"
    }
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers [lsort -unique [dict get $pin_layers $name]]
    if {[llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
      fail "supply pin $name has shapes on {$layers}, outside M8 and M9"
    }
    puts "views: supply pin $name on $layers"
    incr supply_count
  }
  if {$supply_count < 2} {
    fail "$lef has $supply_count supply pins"
  }
  puts "views: $lef has all [llength [$block getBTerms]] ports of the block"

  # List the ports for the read-back
  set port_list $views_dir/read_back/${design_name}_ports.txt
  file mkdir [file dirname $port_list]
  set port_lines {}
  foreach bterm [$block getBTerms] {
    lappend port_lines "[$bterm getName] [string tolower [$bterm getIoType]] [string tolower [[$bterm getNet] getSigType]]"
  }
  set port_file [open $port_list w]
  puts $port_file [join [lsort $port_lines] \n]
  close $port_file
  check_view $port_list

  # Extract parasitics
  # Extract again rather than copy the route stage's SPEF, because the ECO
  # changes nets after routing.
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  } else {
    # estimate_parasitics writes a SPEF for each corner, named after it. The
    # wire RC is the same at both corners, so the slow one is kept.
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    file rename -force $views_dir/${design_name}_$slow_corner.spef $spef
    file delete $views_dir/${design_name}_$fast_corner.spef
    puts "views: $spef is a placement estimate, not for hand-off"
  }
  check_view $spef

  # Write the netlist without fill and taps
  # The kit's Liberty has no fill or tap cells, so write_verilog -remove_cells
  # finds nothing to remove. They are deleted from this session's database
  # instead, after extraction, and the database is never written back.
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set netlist $views_dir/$design_name.v
  write_verilog $netlist
  check_view $netlist
  set netlist_file [open $netlist]
  set physical_only [regexp {\m(FILLER|TAPCELL)\w*} [read $netlist_file]]
  close $netlist_file
  if {$physical_only} {
    fail "$netlist still holds fill or tap cells"
  }
}

if {$session in {func shift}} {
  # Write the mode's constraints
  # write_sdc names the reference register of each port budget, so the copy
  # no longer needs the helper that the flow's SDC sources. That register is
  # picked over both corners, as in the flow, so both stay loaded here.
  read_parasitics [list $slow_corner $fast_corner]
  read_sdc constraints/${design_name}_$session.sdc
  if {$session eq "func"} {
    read_sdc constraints/${design_name}_func_scan.sdc
  }
  set sdc $views_dir/${design_name}_$session.sdc
  write_sdc -no_timestamp $sdc
  check_view $sdc
}

if {$session in $model_corners} {
  # Drop the port drivers
  # write_timing_model adds the clock port's driving cell to every arc, so
  # the model is written from a copy of the func SDC without set_driving_cell.
  set model_dir $views_dir/timing_model
  file mkdir $model_dir
  set sdc_file [open $func_sdc]
  set sdc_lines [split [read $sdc_file] \n]
  close $sdc_file
  set model_sdc $model_dir/${design_name}_func_$session.sdc
  set model_file [open $model_sdc w]
  puts -nonewline $model_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}] \n]
  close $model_file
  puts "views: wrote $model_sdc without set_driving_cell"

  # Read the constraints
  read_parasitics [list $session]
  read_sdc $model_sdc
  read_sdc constraints/${design_name}_func_scan.sdc

  # Check the loaded constraints
  set loaded_sdc $model_dir/${design_name}_func_${session}_loaded.sdc
  write_sdc -no_timestamp $loaded_sdc
  set loaded_file [open $loaded_sdc]
  set loaded_text [read $loaded_file]
  close $loaded_file
  if {![regexp {\mcreate_clock\M} $loaded_text] || [regexp {\mset_driving_cell\M} $loaded_text]} {
    fail "$loaded_sdc has no clock or still sets a driving cell"
  }

  # Write the timing model
  set liberty $views_dir/${design_name}_$session.lib
  write_timing_model -library_name ${design_name}_$session -cell_name $design_name $liberty
  check_view $liberty
}
