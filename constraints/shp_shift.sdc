# Joaquinite-SHP scan shift mode

# Pixel clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Raise the SRAM's setup and hold times by the same 10%, so its 50 ps hold
# counts as 55 ps. An early derate below 1 would shorten the hold instead.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Input stream
set stream_inputs [get_ports {s_tvalid s_tdata[*] s_tuser s_tlast}]
set_input_delay {*}$pixel_clock -max 400 $stream_inputs
set_input_delay {*}$pixel_clock -min 0 $stream_inputs

# Output stream
set stream_outputs [get_ports {m_tvalid m_tdata[*] m_tuser m_tlast}]
set_output_delay {*}$pixel_clock -max 500 $stream_outputs
set_output_delay {*}$pixel_clock -min 0 $stream_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan enable
# scan_en is left free in this mode, so that its budget times the paths from
# it to the SE pin of every scan flip-flop and to the test enable of every
# clock gate, and the functional paths are timed at the shift period as well.
# It reaches both clocks' registers, so it has the budget on each.
set scan_enable [get_ports scan_en]
set_input_delay {*}$pixel_clock -max 4500 $scan_enable
set_input_delay {*}$pixel_clock -min 0 $scan_enable
set_input_delay {*}$ring_clock -max 4500 -add_delay $scan_enable
set_input_delay {*}$ring_clock -min 0 -add_delay $scan_enable

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel_clock -max 4500 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_inputs
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel_clock -max 4500 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_outputs
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Bound the resets to 1 ns, since each reaches only its reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Drop hold on the resets, because they are asynchronous to both clocks
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Bound clk to ring_clk paths from the clk registers to 1 ns, since each ends
# in a synchronizer or in data held under a synchronized enable. The bound
# starts at the registers, because scan_en also reaches the ring_clk registers
# with its clk budget, which the 1 ns bound would cut to 1 ns; that path is
# timed at the 10 ns period instead, and scan_en's ring_clk budget times the
# same pins in full.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]

# Bound ring_clk to clk paths from the ring_clk registers to 1 ns for the same
# reasons, with scan_en's ring_clk budget at the clk registers
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]

# Drop hold from clk to ring_clk, because the clocks are unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold from ring_clk to clk, because the clocks are unrelated
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
