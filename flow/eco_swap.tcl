# Apply the ECO stage's threshold swaps
#
# flow/eco.tcl writes its database before extracting, because extraction
# drops the routed wires' patches from the session, and then times the
# threshold swaps of flow/vt_swap.tcl on the extracted parasitics. This
# script applies that list (build/eco/threshold_swaps.txt, one swap a line:
# instance, old master, new master) to the written database, which keeps its
# wires and patches, and writes the database and the DEF again.

source flow/open.tcl
open_checkpoint eco
set block [ord::get_db_block]

set swap_file_name $build_dir/eco/threshold_swaps.txt
if {![file exists $swap_file_name]} {
  puts "eco_swap: FAIL $swap_file_name is missing"
  exit 1
}
set swap_file [open $swap_file_name]
set lines [split [string trim [read $swap_file]] \n]
close $swap_file

set applied 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    puts "eco_swap: FAIL unreadable line in $swap_file_name: $line"
    exit 1
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_swap: FAIL instance $name is not in the database"
    exit 1
  }
  if {[[$inst getMaster] getName] ne $from} {
    puts "eco_swap: FAIL $name is a [[$inst getMaster] getName], not the $from that was timed"
    exit 1
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    puts "eco_swap: FAIL $name could not take $to"
    exit 1
  }
  incr applied
}
puts "eco_swap: $applied threshold swaps applied"

# Every signal net keeps its wire
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired > 0} {
  puts "eco_swap: FAIL $unwired connected signal nets have no wire"
  exit 1
}

if {$applied > 0} {
  write_checkpoint eco
  write_def $build_dir/eco/$design_name.def
}
puts "eco_swap: wrote $build_dir/eco/$design_name.odb"
