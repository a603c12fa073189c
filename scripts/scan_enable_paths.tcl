# Shift-mode timing of scan_en
# Reports, at one corner, the worst setup and hold path from scan_en to the SE
# pin of a scan flip-flop and to the test enable of a clock gate, under the
# shift constraints and the sign-off extraction of that corner. It fails if
# any SE or test-enable pin of the block has no path from scan_en, or if a
# file is missing. It reports slack and does not judge it.

source flow/open.tcl
set database $::env(SCAN_ENABLE_DB)
set corner $::env(SCAN_ENABLE_CORNER)
set spef $::env(SCAN_ENABLE_SPEF)
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/shp_shift.sdc"}]
set out_file $::env(SCAN_ENABLE_OUT)

proc fail {text} {
  puts "scan_enable_paths: FAIL $text"
  exit 1
}

# SCAN_ENABLE_SPEF=estimate estimates the wires from placement instead, for
# a database that is not routed yet.
set files [list $database $sdc]
if {$spef ne "estimate"} {
  lappend files $spef
}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
puts "scan_enable_paths: $database at $corner with $spef and $sdc"
read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
if {$spef eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
read_sdc $sdc

# Every SE pin of the block, by kind of cell
set flop_pins {}
set gate_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match SDF* $master]} {
    lappend flop_pins [get_pins -of_objects $inst -filter "name == SE"]
  } elseif {[string match ICG* $master]} {
    lappend gate_pins [get_pins -of_objects $inst -filter "name == SE"]
  }
}
if {![llength $flop_pins] || ![llength $gate_pins]} {
  fail "found [llength $flop_pins] scan flip-flop SE pins and [llength $gate_pins] clock-gate test enables"
}

set out [open $out_file w]
puts $out "# scan_en in scan shift mode at $corner: $sdc, parasitics $spef"

# Time each kind, and fail where a pin has no path from scan_en
foreach {kind pins} [list "scan flip-flop SE" $flop_pins "clock-gate test enable" $gate_pins] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
      -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached [dict create]
    set worst ""
    foreach end $ends {
      dict set reached [get_full_name [get_property $end endpoint]] 1
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set missing [expr {[llength $pins] - [dict size $reached]}]
    if {$missing > 0} {
      close $out
      fail "$missing of [llength $pins] $kind pins have no $check path from scan_en at $corner"
    }
    set line [format "%s %s: %d pins, worst slack %.1f ps" $kind $check [llength $pins] $worst]
    puts $out "summary $line"
    puts "scan_enable_paths: $corner $line"
  }
}
close $out

# The worst path of each kind and check, in full
foreach {kind pins} [list "scan flip-flop SE" $flop_pins "clock-gate test enable" $gate_pins] {
  foreach {check side} {setup max hold min} {
    set channel [open $out_file a]
    puts $channel "\n# worst $check path from scan_en to a $kind pin at $corner"
    close $channel
    report_checks -from [get_ports scan_en] -to $pins -path_delay $side -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $out_file
  }
}
puts "scan_enable_paths: wrote $out_file"
