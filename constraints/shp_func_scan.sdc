# Joaquinite-SHP functional mode, scan ports

# Scan ports exist once the chains are stitched, so the stages from the
# ECO on and sign-off read this file after the functional constraints.
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pixel-domain chains
# The ports carry no data while scan_en is low, but the flip-flops' scan
# input checks do not depend on scan_en, so the ports keep the stream's
# budgets to bound those paths.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel_clock -max 400 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_inputs
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel_clock -max 500 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_outputs

# Ring-domain chain
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
