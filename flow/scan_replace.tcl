# Scan replacement

source flow/open.tcl
open_checkpoint floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan: no net $scan_enable_port"
}

# Tie every scan input low for now
# SI stays on one tie net until the chains are stitched after global
# placement. The net is dont_touch, so repair leaves it alone.
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [lindex $tie_low_cell 1]] connect $tie_net

# Swap each flop for its scan twin
# The reset synchronizers use DFFASRHQNx1 and are left as they are.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${scan_flop_from}_* $master_name]} {
    continue
  }
  set twin [$db findMaster [string map [list $scan_flop_from $scan_flop_to] $master_name]]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr replaced
}

# Connect supplies of the new cells
global_connect
set_dont_touch [get_nets scan_tie_low]

# Count what is left unreplaced
open_report scan
set kept [llength [get_cells -filter "ref_name =~ DFFASRHQN*"]]
set plain [llength [get_cells -filter "ref_name =~ DFF*"]]
report_line "replaced $replaced flops with $scan_flop_to"
report_line "kept $kept reset synchronizer flops"
report_line "scan inputs tied to scan_tie_low until the chains are stitched"
close $report
if {$plain != $kept} {
  error "scan: [expr {$plain - $kept}] flops are neither scan nor reset synchronizer flops"
}

write_checkpoint scan
