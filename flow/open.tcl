# Stage session setup

source flow/settings.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# The kit's fast SIMPLE RVT library is a later release with arcs that the
# slow one lacks, and OpenSTA warns for each of them.
suppress_message STA 1111

proc read_corner_libraries {corners} {
  global macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [liberty_files $corner] {
      read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $macro_liberty
  }
}

proc open_checkpoint {stage} {
  global build_dir design_name slow_corner fast_corner
  read_corner_libraries [list $slow_corner $fast_corner]
  read_db $build_dir/$stage/$design_name.odb
}

proc read_constraints {} {
  global func_sdc func_scan_sdc platform_dir m8_resistance m9_resistance
  read_sdc $func_sdc
  # The scan ports' budgets, once the chains are stitched, so that repair
  # sees the hold paths from scan_in to the first scan inputs
  if {[[ord::get_db_block] findBTerm "scan_in\[0\]"] ne "NULL"} {
    read_sdc $func_scan_sdc
  }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

proc write_checkpoint {stage} {
  global build_dir design_name
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design_name.odb
  puts "$stage: wrote $build_dir/$stage/$design_name.odb"
}

proc open_report {stage} {
  global build_dir report report_stage
  file mkdir $build_dir/$stage
  set report [open $build_dir/$stage/report.txt w]
  set report_stage $stage
}

proc report_line {text} {
  global report report_stage
  puts $report $text
  puts "$report_stage: $text"
}

proc report_timing_summary {label} {
  global slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    report_line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}
