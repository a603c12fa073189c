# Joaquinite-SHP sign-off limits, undershoot ECO (the same as the block's)

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

# Signal routing on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, with 2 mW for each SRAM
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.0 }

# Crossings between clk and ring_clk, and asynchronous resets
[timing]
max_delay_ns = 1.0

# Pixel and ring clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Input stream from the denoise stage
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Output stream to the tone-mapping stage
[[timing.port]]
name = "m_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Two pixels a cycle on a 3,840-pixel line
[[goal]]
figure = "bench_line_cycles"
max = 1920

# Pixel latency from the completing beat
[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline at 54% starting utilization and 1.8:1, from the frozen RTL's
# floorplan stage: core 242.352 x 133.920 um, die 246.672 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 34100
