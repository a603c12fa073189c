# Synthesis

yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set slow_libraries [liberty_files $slow_corner]

# Read kit cells and SRAM as black boxes
foreach library $slow_libraries {
  read_liberty -lib $library
}
read_liberty -lib $macro_liberty

# Read RTL
puts "synth: reading [llength $::env(SHP_RTL_FILES)] RTL files"
set include_args {}
foreach directory [expr {[info exists ::env(SHP_RTL_INC)] ? $::env(SHP_RTL_INC) : ""}] {
  lappend include_args -I $directory
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design_name {*}$include_args {*}$::env(SHP_RTL_FILES)

# Drop initial values, since the kit's flops have no power-up state
setattr -unset init
hierarchy -check -top $design_name

# Map to generic gates
puts "synth: generic synthesis"
synth -top $design_name -flatten -booth -noabc

# Name flops after their registers
# Purging before this step would drop a register's own wire in favour of a
# submodule port that it feeds, so the purge comes after the renaming.
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
# The Liberty offers DFFHQx4 for plain flops, which has no scan twin, so it is
# left out and every flop maps to DFFHQNx1.
puts "synth: mapping flops"
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_library [lsearch -inline -glob $slow_libraries *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $seq_library {*}$dont_use_args
opt

# Map logic
# ABC maps with the yosys delay script onto every flavour at the slow corner.
# Adders are left to ABC rather than mapped onto the kit's full adder cells.
puts "synth: mapping logic for $abc_delay_target_ps ps"
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach library $slow_libraries {
  lappend liberty_args -liberty $library
}
abc -D $abc_delay_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# Report
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat {*}$liberty_args -liberty $macro_liberty
check -assert -mapped

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
puts "synth: wrote $out_dir/$design_name.v"
