# SLVT share

set database $::env(VT_SHARE_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
puts "vt_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Count cells by flavour
# Taps, fillers and decaps (CORE WELLTAP and CORE SPACER in the kit's LEF)
# and the SRAMs are left out.
set counts [dict create L 0 R 0 SL 0]
set skipped [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER}} {
    dict incr skipped $type
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown [$master getName]
  }
}
dict for {type count} $skipped {
  puts "vt_share: left out $count cells of type $type"
}

# Print the table
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "vt_share: no standard cells in $database"
}
puts [format "vt_share: %-8s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "vt_share: %-8s %8d %7.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "vt_share: %-8s %8d" total $total]

# Judge the SLVT share
if {[dict size $unknown] > 0} {
  dict for {name count} $unknown {
    puts "vt_share: FAIL $count cells of $name have no threshold suffix"
  }
  error "vt_share: [dict size $unknown] masters of unknown flavour"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
  error [format "vt_share: FAIL SLVT share %.1f%% is over the %.1f%% limit" $share $limit_pct]
}
puts [format "vt_share: pass, SLVT share %.1f%% is within the %.1f%% limit" $share $limit_pct]
