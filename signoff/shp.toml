include = "signoff/shp.limits.toml"
design = "designs/shp.json"

[files]
synth = "build/synth/shp.v"
odb = "build/final/shp.odb"
gds = "build/final/shp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/shp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shp_shift.sdc"]

# Line-buffer SRAM
[[macro]]
name = "fakeram_256x128"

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

# Activity for power
[power]
workload = "test=workload"
from_ns = "output_first_ns"
to_ns = "output_last_ns"
