# Joaquinite-SHP flow settings

# Design
set design_name shp
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
# Stages up to global routing repeat exactly at any thread count. Detailed
# routing does not repeat, even at a fixed count.
set thread_count [expr {[info exists ::env(SHP_THREADS)] ? $::env(SHP_THREADS) : 8}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x128
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_liberty $liberty_dir/fakeram_256x128.lib
set site_name asap7sc7p5t

# The first flavour gives flops, ties, tap cells and clock buffers
set vt_flavours {LVT RVT SLVT}

proc vt_suffix {flavour} {
  return [string map {VT ""} $flavour]
}

proc cell_lefs {} {
  global platform_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_suffix $flavour]_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  global liberty_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    lappend files $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

set primary_suffix [vt_suffix [lindex $vt_flavours 0]]

# Corners
set slow_corner SS
set fast_corner FF

# Constraints
set func_sdc constraints/shp_func.sdc
set func_scan_sdc constraints/shp_func_scan.sdc
set clock_period_ps 1000

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}

# Synthesis
# ABC aims 200 ps under the period to leave room for wires and uncertainty.
set abc_delay_target_ps 800
set tie_high_cell [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_low_cell [list TIELOx1_ASAP7_75t_$primary_suffix L]
set buffer_cell [list BUFx2_ASAP7_75t_$primary_suffix A Y]
set port_buffer_cell BUFx4_ASAP7_75t_$primary_suffix

# Scan replacement
set scan_flop_from DFFHQNx1_ASAP7_75t
set scan_flop_to SDFHx1_ASAP7_75t
set scan_enable_port scan_en

# Floorplan
set core_utilization 0.54
set core_aspect 1.8
set core_margin_um 2.16
set macro_channel_um 16.0
set macro_halo_um 1.08
set channel_blockage_density 50
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance_um 25

# Pins
set west_pin_start_um 3.0
set west_pin_pitch_um 1.44
set west_pin_ceiling_um 50.0
set east_pin_start_um 3.0
set east_pin_pitch_um 1.44
set north_pin_pitch_um 0.576
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The M8 straps lie between the M6 strap pairs (0.369 to 1.041 um above the
# core edge, every 5.4 um), one net to each gap, so that the stacked vias from
# M5 to M8 cross no M6 strap of the other net. Offsets give a strap's centre.
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 3.405}
set m9_strap {width 1.6 spacing 2.0 pitch 20.0 offset 5.0}
set sram_strap {width 0.12 spacing 0.072 pitch 2.4 offset 0.6}
set m5_m8_cut_pitch {0.078 0.078}
# Seven rows of cuts keep the stack's M6 and M7 pads 0.5 um long, within the
# deck's largest vertical M6 width of 0.64 um (M6.W.2)
set m5_m8_max_rows 7
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.62
set clone_pattern *st05_direction*
set clone_cluster_loads 48
set clone_slack_margin_ps 100
set setup_margin_ps 0
set legalization_margin_ps 15

# Hold repair margins
# The tree and global-route stages repair hold on estimated clocks. Their
# margin covers the change of hold slack that the routed tree's clock
# arrivals made against the tree stage's estimate on 99% of the hold paths
# with less than 40 ps of slack at FF: 7.1 ps in run 19a, against 15.8 ps in
# run 17 (scripts/clock_arrival_error.py). The rest, at most 14.3 ps, is left
# to the repairs on routed parasitics. About 1,500 shift paths between
# registers of one leaf start at 13.5 ps, over this margin. The ECO stage repairs on extracted
# parasitics and then routes every net again. In run 17 the paths that it
# did not repair lost at most 7.4 ps of hold slack in that reroute, clock and
# data together, apart from the registers on the two clock nets that it split.
set hold_margin_ps 8
set eco_hold_margin_ps 8

# Stage balance
set stage_balance_floor 0.75
set stage_balance_judged {3 11}

# Clock tree wire estimate
# The platform's default clock RC is nearly three times M5's resistance.
# With M5's layer values (19.3 ohm and 0.172 fF a micron) the tree stage
# read clk 22.0 ps later on average than the extraction of run 12's routed
# tree, and 0.137 fF a micron brought the mean error per register to zero on
# clock nets of which only the tree builder's top levels kept double
# spacing. The tree stage now gives every clk net double spacing. On run
# 17's final database such nets carried 0.121 fF a micron of routed wire and
# the others 0.154 (0.148 over all), so the capacitance was scaled to 0.112.
# The routed tree of run 19a then came out 5.7 ps later than that estimate
# on average at SS (3.1 ps of spread), and 0.005 fF a micron more takes that
# back, by the 1.1 ps per 0.001 fF a micron of the fits on run 12.
set clock_wire_resistance 0.0193
set clock_wire_capacitance 0.117

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
# Clock nets keep off M2 and M3, whose resistance is 1.9 to 2.4 times M5's.
# The clk trunk of run 11 ran 66 um on M2, and on the same tree the global
# route's parasitics gave 362.3 ps of insertion and 69.7 ps of skew with
# clocks on M4 to M7, against 409.0 ps and 89.3 ps on M2 to M7.
set min_clock_routing_layer M4
set supply_pin_layer M9
