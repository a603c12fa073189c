# Clock insertion and skew

source flow/open.tcl
source flow/clock_summary.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final/$design_name.odb"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]

# Read the slow corner alone
puts "clock_report: reading $database at $slow_corner"
read_corner_libraries [list $slow_corner]
read_db $database
set ::clock_tree_built 1
read_constraints

# Extract parasitics
puts "clock_report: extracting parasitics"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $database]_clock_report.spef
write_spef $spef
read_spef $spef

# Judge each clock
set failures 0
foreach clock_name {clk ring_clk} {
  set figures [clock_figures $clock_name]
  set insertion [dict get $figures insertion]
  set skew [dict get $figures skew]
  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  puts [format "clock_report: %-8s insertion %6.1f ps (limit %s) %s, at %s" \
    $clock_name $insertion $insertion_limit $verdict [dict get $figures insertion_pin]]
  if {$verdict ne "pass"} {
    incr failures
  }
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clock_report: %-8s skew      %6.1f ps (limit %s) %s, %d flops from %.1f ps at %s to %.1f ps at %s" \
    $clock_name $skew $skew_limit $verdict [dict get $figures flops] \
    [dict get $figures flop_low] [dict get $figures low_pin] [dict get $figures flop_high] [dict get $figures high_pin]]
  if {$verdict ne "pass"} {
    incr failures
  }
  foreach {sram offset count} [dict get $figures sram_offsets] {
    puts [format "clock_report: %-8s SRAM %s clocked %+.1f ps from the mean of its %d launching registers" \
      $clock_name $sram $offset $count]
  }
}

if {$failures > 0} {
  puts "clock_report: FAIL $failures figures over their limits"
  exit 1
}
puts "clock_report: every clock within its limits"
