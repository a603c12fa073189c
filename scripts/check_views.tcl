# View read-back

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)

proc fail {text} {
  puts "views: FAIL $text"
  exit 1
}

set check $::env(VIEWS_CHECK)
if {$check ni {lef netlist liberty timing}} {
  fail "set VIEWS_CHECK to lef, netlist, liberty or timing"
}

proc need_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

proc read_view {command file} {
  need_file $file
  if {[catch {uplevel #0 [list {*}$command $file]} message]} {
    fail "$file does not load: $message"
  }
  puts "views: read $file"
}

# Read the port list of the database
set port_list $views_dir/read_back/${design_name}_ports.txt
need_file $port_list
set ports [dict create]
set port_file [open $port_list]
foreach line [split [string trim [read $port_file]] \n] {
  if {[llength $line] != 3} {
    fail "$port_list has an unreadable line: $line"
  }
  lassign $line name direction type
  dict set ports $name [list $direction $type]
}
close $port_file
puts "views: $port_list lists [dict size $ports] ports"

# Load the kit's Liberty
# The kit warnings that the flow's sessions suppress are suppressed here too.
# OpenSTA alone knows the command by another name.
proc read_kit_liberty {corner} {
  global macro_liberty
  foreach id {1111 1212} {
    if {[info commands suppress_message] ne ""} {
      suppress_message STA $id
    } else {
      suppress_msg $id
    }
  }
  foreach library [liberty_files $corner] {
    read_view read_liberty $library
  }
  read_view read_liberty $macro_liberty
}

if {$check eq "lef"} {
  # Read the kit's LEF and the abstract
  read_view read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_view read_lef $lef
  }
  read_view read_lef $macro_lef
  set lef $views_dir/$design_name.lef
  read_view read_lef $lef

  # Find the macro
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    fail "$lef has no macro $design_name"
  }
  puts [format "views: macro %s is %s, %.3f by %.3f um" $design_name [$master getType] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

  # Compare its pins with the ports
  set pin_count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
      fail "$lef has pin $name, which the block does not have"
    }
    lassign [dict get $ports $name] direction type
    if {[string tolower [$mterm getIoType]] ne $direction} {
      fail "$lef gives pin $name direction [$mterm getIoType], the block $direction"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
      fail "$lef has no shape for pin $name"
    }
    if {$type in {power ground}} {
      if {[string tolower [$mterm getSigType]] ne $type} {
        fail "$lef gives supply pin $name use [$mterm getSigType], the block $type"
      }
      if {$layers ne $supply_pin_layer} {
        fail "supply pin $name has shapes on {$layers}, not on $supply_pin_layer alone"
      }
      puts "views: supply pin $name on $layers"
    }
    incr pin_count
  }
  if {$pin_count != [dict size $ports]} {
    fail "$lef has $pin_count pins, the block [dict size $ports] ports"
  }
  puts "views: macro $design_name has all $pin_count ports of the block"
}

if {$check eq "netlist"} {
  # Read the kit and the netlist
  read_view read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_view read_lef $lef
  }
  read_view read_lef $macro_lef
  read_kit_liberty $slow_corner
  set netlist $views_dir/$design_name.v
  read_view read_verilog $netlist
  if {[catch {link_design $design_name} message]} {
    fail "$netlist does not link: $message"
  }

  # Count the instances in the text
  # write_verilog puts each instance on a line of its own with one leading
  # space, followed by its port connections.
  set netlist_file [open $netlist]
  set text_count [regexp -all -line {^ [A-Za-z_]\w* +(?:\\\S+|[A-Za-z_]\S*) +\(} [read $netlist_file]]
  close $netlist_file

  # Compare the linked design with the text and the ports
  set block [ord::get_db_block]
  set instance_count [llength [$block getInsts]]
  puts "views: $design_name links with $instance_count instances"
  if {$instance_count == 0 || $instance_count != $text_count} {
    fail "$netlist links $instance_count instances of the $text_count it contains"
  }
  set port_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne [string tolower [$bterm getIoType]]} {
      fail "$netlist has port $name [$bterm getIoType], which the block does not have"
    }
    incr port_count
  }
  set signal_count [llength [lsearch -all -not -regexp [dict values $ports] {power|ground}]]
  if {$port_count != $signal_count} {
    fail "$netlist has $port_count ports, the block $signal_count signal ports"
  }
  puts "views: $design_name has all $port_count signal ports of the block"
}

if {$check eq "liberty"} {
  # Read the model
  set corner $::env(VIEWS_CORNER)
  set liberty $views_dir/${design_name}_$corner.lib
  read_view read_liberty $liberty
  set library [sta::find_liberty ${design_name}_$corner]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $design_name]] eq "NULL"} {
    fail "$liberty has no cell $design_name in library ${design_name}_$corner"
  }

  # Collect its ports, bus members included
  set model_ports [dict create]
  set port_iterator [$cell liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    if {[$port is_bus]} {
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        set member [$member_iterator next]
        dict set model_ports [$member bus_name] [sta::liberty_port_direction $member]
      }
      $member_iterator finish
    } else {
      dict set model_ports [$port bus_name] [sta::liberty_port_direction $port]
    }
  }
  $port_iterator finish

  # Compare them with the ports
  dict for {name properties} $ports {
    if {![dict exists $model_ports $name]} {
      fail "$liberty cell $design_name has no port $name"
    }
    lassign $properties direction type
    if {$type ni {power ground} && [dict get $model_ports $name] ne $direction} {
      fail "$liberty gives port $name direction [dict get $model_ports $name], the block $direction"
    }
  }
  if {[dict size $model_ports] != [dict size $ports]} {
    fail "$liberty cell $design_name has [dict size $model_ports] ports, the block [dict size $ports]"
  }
  puts "views: cell $design_name of $liberty has all [dict size $ports] ports of the block"
}

if {$check eq "timing"} {
  # Read the design at the slow corner
  set mode $::env(VIEWS_MODE)
  read_kit_liberty $slow_corner
  set netlist $views_dir/$design_name.v
  read_view read_verilog $netlist
  if {[catch {link_design $design_name} message]} {
    fail "$netlist does not link: $message"
  }
  read_view read_spef $views_dir/$design_name.spef
  read_view read_sdc $views_dir/${design_name}_$mode.sdc

  # Check that every loaded net has its parasitics
  # Open outputs (the tree's load cells) and nets without loads (the unused
  # SRAM read bits) have no wiring, so the SPEF rightly leaves them out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set partial_line [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers\.$}]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated_count]
      || $partial_line != $unannotated_count + 1} {
    fail "report_parasitic_annotation printed a report that cannot be read"
  }
  regexp {\d+} [lindex $annotation $partial_line] partial_count
  set missing {}
  foreach line [lrange $annotation 1 $partial_line-1] {
    set driver [string trim $line]
    if {[set pin [get_pins -quiet $driver]] ne ""} {
      set net [$pin net]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      fail "report_parasitic_annotation names $driver, which the design does not have"
    }
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $driver
    }
  }
  puts "views: $unannotated_count drivers without parasitics, [llength $missing] of them with loads"
  if {[llength $missing] || $partial_count} {
    fail "the SPEF leaves [llength $missing] loaded drivers (first [lrange $missing 0 2]) and $partial_count partly without parasitics"
  }

  # Time the paths
  if {[catch {report_checks -path_delay min_max -format end -group_path_count 1} message]} {
    fail "report_checks failed in the $mode mode: $message"
  }
  puts [format "views: %s mode at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
