# Port timing of the Liberty models

set views_dir $::env(VIEWS_DIR)
set corners {SS TT FF}
set table_file $views_dir/port_timing.txt

proc fail {text} {
  puts "port_timing: FAIL $text"
  exit 1
}

proc read_text {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Parse a Liberty file into nested groups
# The parser takes the layout that write_timing_model writes, one statement
# to a line, and stops at any other line rather than guess at it.
proc parse_liberty {file} {
  set stack [list {}]
  set heads {}
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> name argument]} {
      lappend heads [list $name [string trim $argument {" }]]
      lappend stack {}
    } elseif {$line eq "\}" && [llength $heads]} {
      set group [list group {*}[lindex $heads end] [lindex $stack end]]
      set heads [lrange $heads 0 end-1]
      set stack [lrange $stack 0 end-1]
      lset stack end [linsert [lindex $stack end] end $group]
    } elseif {[regexp {^(\w+)\s*:\s*("[^"]*"|[^;"]*?)\s*;?$} $line -> name value]} {
      lset stack end [linsert [lindex $stack end] end [list attribute $name [string trim $value {"}]]]
    } elseif {[regexp {^(\w+)\s*\(([^)]*)\)\s*;$} $line -> name argument]} {
      lset stack end [linsert [lindex $stack end] end [list complex $name [string trim $argument {" }]]]
    } else {
      fail "$file line $number is not understood: $line"
    }
  }
  if {[llength $heads]} {
    fail "$file ends inside group [lindex $heads end]"
  }
  return [lindex $stack 0]
}

proc children {items kind {name *}} {
  set found {}
  foreach item $items {
    if {[lindex $item 0] eq $kind && [string match $name [lindex $item 1]]} {
      lappend found $item
    }
  }
  return $found
}

proc attribute {group name} {
  set found [children [lindex $group 3] attribute $name]
  return [expr {[llength $found] ? [lindex $found 0 2] : ""}]
}

# Collect the pins of cell shp, bus members included
proc model_pins {liberty} {
  set library [children [parse_liberty $liberty] group library]
  set cell [children [lindex $library 0 3] group cell]
  if {[llength $library] != 1 || [llength $cell] != 1 || [lindex $cell 0 2] ne "shp"} {
    fail "$liberty does not hold exactly one library with cell shp"
  }
  set pins [dict create]
  set body [lindex $cell 0 3]
  foreach bus [children $body group bus] {
    lappend body {*}[children [lindex $bus 3] group pin]
  }
  foreach pin [children $body group pin] {
    dict set pins [lindex $pin 2] $pin
  }
  return $pins
}

# Evaluate one table of an arc
# Scalar tables give their one value. Delay tables are indexed by the output
# load alone and are interpolated linearly at the given load, and extended
# past their ends the way OpenSTA extends them.
proc table_value {where table load} {
  set values [children [lindex $table 3] complex values]
  set value_list [split [string map {" " ""} [lindex $values 0 2]] ,]
  if {[lindex $table 2] eq "scalar"} {
    if {[llength $values] != 1 || [llength $value_list] != 1} {
      fail "$where: scalar [lindex $table 1] has no single value"
    }
    return [lindex $value_list 0]
  }
  set index [children [lindex $table 3] complex index_1]
  set index_list [split [string map {" " ""} [lindex $index 0 2]] ,]
  if {[llength $index] != 1 || [llength [children [lindex $table 3] complex index_2]] \
      || [llength $index_list] < 2 || [llength $index_list] != [llength $value_list]} {
    fail "$where: [lindex $table 1] is not a one-dimensional table of load"
  }
  set last [expr {[llength $index_list] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index_list $i+1]} {incr i} {}
  lassign [lrange $index_list $i $i+1] x0 x1
  lassign [lrange $value_list $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Take the worst arc of one type from a pin to its clock
proc worst_arc {liberty pins port clock type tables load} {
  if {![dict exists $pins $port]} {
    fail "$liberty has no pin $port"
  }
  set worst ""
  foreach timing [children [lindex [dict get $pins $port] 3] group timing] {
    if {[attribute $timing related_pin] ne $clock || [attribute $timing timing_type] ne $type} {
      continue
    }
    foreach name $tables {
      foreach table [children [lindex $timing 3] group $name] {
        set value [table_value "$liberty pin $port" $table $load]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
    }
  }
  if {$worst eq ""} {
    fail "$liberty pin $port has no $type arc from $clock"
  }
  return $worst
}

# Read the ports and budgets of the functional mode
set ports {}
foreach line [split [string trim [read_text $views_dir/read_back/shp_ports.txt]] \n] {
  lappend ports [lindex $line 0]
}
set sdc_file $views_dir/shp_func.sdc
set sdc [read_text $sdc_file]
foreach {match clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $sdc] {
  dict set periods $clock $period
}
foreach {match kind value clock port} [regexp -all -inline -line \
    {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $sdc] {
  dict set budgets $port [list $kind $clock $value]
}
foreach {match value port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $sdc] {
  dict set loads $port $value
}

# Port groups
# Each group is timed against the clock of its budget. Inputs give setup and
# hold constraints, outputs the clock-to-output delay at their SDC load.
set groups {
  "s_* in"         clk      {s_*}        input
  "m_* out"        clk      {m_*}        output
  "ring_in_* in"   ring_clk {ring_in_*}  input
  "ring_out_* out" ring_clk {ring_out_*} output
}

# Take the worst figures of each corner
# Every arc is related to the rising clock edge at the pin, so the insertion
# is that of the rising edge. From the registers, setup takes the earliest
# insertion and clock-to-output loses the latest, as OpenSTA does for the
# model under an ideal clock.
set rows {}
foreach corner $corners {
  set liberty $views_dir/shp_$corner.lib
  set pins [model_pins $liberty]
  puts "port_timing: read $liberty"
  foreach {label clock pattern direction} $groups {
    if {![info exists periods] || ![dict exists $periods $clock]} {
      fail "$sdc_file has no clock $clock"
    }
    set period [dict get $periods $clock]
    set early [worst_arc $liberty $pins $clock "" min_clock_tree_path cell_rise 0]
    set late [worst_arc $liberty $pins $clock "" max_clock_tree_path cell_rise 0]
    set group_ports [lsearch -all -inline -glob $ports $pattern]
    if {![llength $group_ports]} {
      fail "the block has no port $pattern"
    }
    set budget ""
    set setup ""
    set hold ""
    set delay ""
    foreach port $group_ports {
      if {![info exists budgets] || ![dict exists $budgets $port]
          || [lrange [dict get $budgets $port] 0 1] ne [list $direction $clock]} {
        fail "$sdc_file has no $direction delay for $port on $clock"
      }
      set port_budget [lindex [dict get $budgets $port] 2]
      if {$budget ne "" && $port_budget != $budget} {
        fail "$sdc_file gives the $label ports different budgets"
      }
      set budget $port_budget
      if {$direction eq "input"} {
        set port_setup [worst_arc $liberty $pins $port $clock setup_rising {rise_constraint fall_constraint} 0]
        set port_hold [worst_arc $liberty $pins $port $clock hold_rising {rise_constraint fall_constraint} 0]
        set setup [expr {$setup eq "" ? $port_setup : max($setup, $port_setup)}]
        set hold [expr {$hold eq "" ? $port_hold : max($hold, $port_hold)}]
      } else {
        if {![info exists loads] || ![dict exists $loads $port]} {
          fail "$sdc_file sets no load on $port"
        }
        set port_delay [worst_arc $liberty $pins $port $clock rising_edge {cell_rise cell_fall} [dict get $loads $port]]
        set delay [expr {$delay eq "" ? $port_delay : max($delay, $port_delay)}]
      }
    }
    if {$direction eq "input"} {
      set at_pin [expr {$budget + $setup}]
      set at_registers [expr {$at_pin + $early}]
    } else {
      set at_pin [expr {$budget + $delay}]
      set at_registers [expr {$at_pin - $late}]
    }
    lappend rows [list $corner $label $clock $period $budget $early $late $setup $hold $delay \
      $at_pin [expr {$period - $at_pin}] $at_registers [expr {$period - $at_registers}]]
  }
}

# Write the table
set format "%-6s %-15s %-9s %7s %7s %7s %7s %7s %7s %10s %8s %8s %4s %8s %8s %4s"
set lines [list \
  "Port timing of the Liberty models against the port budgets of [file tail $sdc_file]" \
  "" \
  "Times are in ps. Setup, hold and clock-to-output are read from the model, so they are taken from" \
  "the rising clock edge at the block's pin and include the clock insertion, whose earliest and" \
  "latest values are the model's clock tree paths. Setup and hold are the worst constraint of the" \
  "group's inputs, rise or fall. Clock-to-output is the worst rise or fall delay of the group's" \
  "outputs at the load that the SDC sets on each. Used is the budget plus the setup or the" \
  "clock-to-output delay, and must fit in the period. At the pin the figures are used as read. At" \
  "the registers the earliest insertion is added to the setup and the latest is taken off the" \
  "clock-to-output delay, as OpenSTA does with the model under an ideal clock. The SDC measures" \
  "the budgets from the register clock, which the second pair of columns follows." \
  "" \
  [format $format "" "" "" "" "" insertion "" "" "" "" "at pin" "" "" "at regs" "" ""] \
  [format $format corner ports clock period budget early late setup hold clk-to-out used margin fits used margin fits]]
foreach row $rows {
  lassign $row corner label clock period budget early late setup hold delay at_pin pin_margin at_registers register_margin
  set figures {}
  foreach value [list $period $budget $early $late $setup $hold $delay] {
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  foreach {used margin} [list $at_pin $pin_margin $at_registers $register_margin] {
    lappend figures [format %.1f $used] [format %.1f $margin] [expr {$margin >= 0 ? "yes" : "no"}]
  }
  lappend lines [format $format $corner $label $clock {*}$figures]
}
set table [open $table_file w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
puts "port_timing: wrote $table_file"
