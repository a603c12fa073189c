# Layout picture data

source flow/settings.tcl
set database $::env(PICTURE_DB)
set out_dir $::env(PICTURE_DIR)
puts "layout_picture: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $out_dir

# Classify each instance
# Synthesis flattens the design, so cells are told apart by function. Fill
# and tap cells are left out of the picture.
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer|balance_buffer|.*_root_buffer)} $name] || [string match ICG* $master]} {
    return clock
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[regexp {^(BUF|HB)} $master] || [regexp {^(hold|rebuffer|split|max_|wire|input|output)} $name]} {
    return buffer
  }
  return logic
}

# Write the boxes
set boxes [open $out_dir/cells.txt w]
set die [$block getDieArea]
puts $boxes [format "die %.3f %.3f %.3f %.3f" 0 0 \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set count 0
foreach inst [$block getInsts] {
  set unit [kind_of $inst]
  if {$unit eq ""} {
    continue
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $unit [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $boxes
puts "layout_picture: wrote $count boxes to $out_dir/cells.txt"

# Write the DEF for the signal wiring
write_def $out_dir/layout.def
puts "layout_picture: wrote $out_dir/layout.def"
