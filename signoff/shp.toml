include = "signoff/shp.limits.toml"
design = "designs/shp.json"

# A flat block of 55,000 cells: equivalence and drc need longer than the default time-outs
patience = 4

[files]
synth = "build/synth/shp.v"
odb = "build/final/shp.odb"
gds = "build/final/shp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/shp_func.sdc", "constraints/shp_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shp_shift.sdc"]

# Line-buffer SRAM
[[macro]]
name = "fakeram_256x128"

# Functional ports keep their budgets while shifting
[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "m_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in functional mode, with the stream's budgets
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for SDFH after the floorplan and chained after global placement; the RTL leaves scan_in unread and ties scan_out low."

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "Asserted asynchronously and released by the pixel-domain reset synchronizer u_pixel_reset."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "Asserted asynchronously and released by the ring-domain reset synchronizer u_ring_reset."

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request*"]
reason = "The ring node's update request reaches the pixel domain through the two-stage shp_sync u_update.u_request_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_update.update_busy*", "u_update.update_acknowledge*", "u_update.configured*", "u_update.error_status*"]
reason = "Pixel-domain status levels, each read by the ring node through its own two-stage shp_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring.line_width*", "u_ring.frame_height*", "u_ring.gen_coefficient*", "u_ring.gen_gain*", "u_ring.coring*", "u_ring.overshoot*", "u_ring.shift*"]
reason = "Staging registers, copied into the shadows only while the synchronized update request holds them, and locked against writes until the acknowledge returns."

# Activity for power
[power]
workload = "test=workload"
from_ns = "output_first_ns"
to_ns = "output_last_ns"
