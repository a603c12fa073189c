# Register clock arrivals

source flow/open.tcl
set database $::env(ARRIVAL_DB)
set corner $::env(ARRIVAL_CORNER)
set out_file $::env(ARRIVAL_OUT)
puts "clock_arrivals: reading $database at $corner"
read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints

# Read extracted parasitics, or estimate them as the tree stage does
if {[info exists ::env(ARRIVAL_SPEF)]} {
  puts "clock_arrivals: parasitics from $::env(ARRIVAL_SPEF)"
  read_spef $::env(ARRIVAL_SPEF)
} else {
  # A database built with another estimate names its own capacitance
  if {[info exists ::env(ARRIVAL_CLOCK_CAPACITANCE)]} {
    set clock_wire_capacitance $::env(ARRIVAL_CLOCK_CAPACITANCE)
  }
  puts "clock_arrivals: parasitics estimated from placement, clock wire $clock_wire_capacitance fF/um"
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -placement
}

# Write each register's clock arrival
set out [open $out_file w]
puts $out "# register clock arrival (ps, latest rising) at $corner"
set count 0
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_register_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
    puts "clock_arrivals: FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  puts $out [format "%s %.2f" [get_full_name [get_cells -of_objects $pin]] $arrival]
  incr count
}

# Write the hold paths under 40 ps of slack
proc point_owner {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return [get_full_name $pin]
  }
  return [get_full_name $cell]
}
set paths [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max 40]
puts $out "# hold paths: launch capture slack (ps)"
set path_count 0
foreach path_end $paths {
  set launch [point_owner [get_property $path_end startpoint]]
  set capture [point_owner [get_property $path_end endpoint]]
  puts $out [format "path %s %s %.2f" $launch $capture [get_property $path_end slack]]
  incr path_count
}
close $out
puts "clock_arrivals: $count register clock pins and $path_count hold paths in $out_file"
