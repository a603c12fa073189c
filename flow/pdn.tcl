# Power grid

source flow/open.tcl
open_checkpoint scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the straps to the mesh through stacked vias
# M7 carries no power and M6 runs parallel to M8, so the vertical M5 straps
# meet the M8 mesh. pdngen's default via arrays break the deck's spacing
# above M6, hence the cut pitches, and a full-width stack would leave M6
# pads 1.5 um tall, hence the row limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grid
# The SRAM supply pins are M4 stripes, so M5 straps cross them and join the
# core grid's M6 straps and, through stacked vias, its M8 mesh above the
# SRAM. Without the stacks an SRAM's current ran along M6 to the channels,
# and the drop inside the SRAMs reached 6.6% of the supply.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_strap width] \
  -spacing [dict get $sram_strap spacing] -pitch [dict get $sram_strap pitch] -offset [dict get $sram_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows

# Build and check the grid
pdngen
global_connect
open_report pdn
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    report_line "check_power_grid $net: FAIL $message"
    close $report
    error "pdn: $net grid is not connected"
  }
  report_line "check_power_grid $net: pass"
}
close $report

write_checkpoint pdn
