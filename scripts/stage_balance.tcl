# Pipeline stage balance

source flow/open.tcl
set database $::env(STAGE_BALANCE_DB)
puts "stage_balance: reading $database"
read_corner_libraries [list $slow_corner]
read_db $database

# Time a built tree with propagated clocks
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set ::clock_tree_built 1
}
read_constraints
if {$routed} {
  puts "stage_balance: extracting parasitics of the routed database"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "stage_balance: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Group setup endpoints by stage
# A register's stage is the last stNN in its name, from its own stNN_ prefix
# or from the gen_stNN block around the module that holds it.
set worst [dict create]
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set marks [regexp -all -inline {(?:^|[^A-Za-z0-9])st(\d\d)(?=[_\[])} $instance]
  if {[llength $marks] == 0} {
    continue
  }
  set stage [scan [lindex $marks end] %d]
  set slack [get_property $pin slack_max]
  dict incr endpoints $stage
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}

# Judge stages against the period
lassign $stage_balance_judged first_judged last_judged
set ceiling_ps [expr {(1.0 - $stage_balance_floor) * $clock_period_ps}]
set failures 0
set table [list [format "%-6s %9s %12s %8s  %s" stage endpoints "slack (ps)" used verdict]]
for {set stage 1} {$stage <= max($last_judged, [tcl::mathfunc::max 0 {*}[dict keys $worst]])} {incr stage} {
  set judged [expr {$stage >= $first_judged && $stage <= $last_judged}]
  if {![dict exists $worst $stage]} {
    if {$judged} {
      lappend table [format "%-6s %9d %12s %8s  %s" [format %02d $stage] 0 - - "FAIL (no endpoint)"]
      incr failures
    }
    continue
  }
  set slack [dict get $worst $stage]
  set used [expr {100.0 * ($clock_period_ps - $slack) / $clock_period_ps}]
  if {!$judged} {
    set verdict "not judged"
  } elseif {$slack < 0 || $slack > $ceiling_ps} {
    set verdict FAIL
    incr failures
  } else {
    set verdict pass
  }
  lappend table [format "%-6s %9d %12.1f %7.1f%%  %s" [format %02d $stage] [dict get $endpoints $stage] $slack $used $verdict]
}

# Write the table beside the database
set handle [open [file rootname $database].stage_balance.txt w]
foreach line $table {
  puts $handle $line
  puts "stage_balance: $line"
}
close $handle

if {$failures > 0} {
  error "stage_balance: $failures stages outside [expr {round($stage_balance_floor * 100)}]% to 100% of the period"
}
puts "stage_balance: every judged stage uses [expr {round($stage_balance_floor * 100)}]% to 100% of the period"
