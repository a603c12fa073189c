# Routing layer check

source flow/settings.tcl
set database $::env(CHECK_DB)
puts "check_routing_layers: reading $database"
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set failures 0

proc check {condition text} {
  global failures
  if {$condition} {
    puts "check_routing_layers: pass  $text"
  } else {
    puts "check_routing_layers: FAIL  $text"
    incr failures
  }
}

# Check signal wiring
# Vias and special wires count too, since a via stack can reach a metal
# above the top routing layer without a wire segment on it.
puts "check_routing_layers: signal nets"
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set signal_nets 0
set unrouted {}
set high_nets {}
set high_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getSWires]] == 0} {
    if {$terminals >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }

  # Collect the layers of paths and the top layers of vias
  set layers {}
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $path_codes} {
        lappend layers [$decoder getLayer]
      } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif {$code == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend layers [$via getTopLayer]
      } else {
        lappend layers [$box getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      lappend high_layers [$layer getName]
    }
  }
}
puts "check_routing_layers: $signal_nets signal nets"
check [expr {[llength $unrouted] == 0}] \
  "every signal net with two or more pins is routed ([llength $unrouted] unrouted[expr {[llength $unrouted] ? ", first [join [lrange $unrouted 0 4] {, }]" : ""}])"
check [expr {[llength $high_nets] == 0}] \
  "no signal wire or via reaches above $max_routing_layer ([llength [lsort -unique $high_nets]] nets[expr {[llength $high_nets] ? " on [join [lsort -unique $high_layers] {, }], first [join [lrange $high_nets 0 4] {, }]" : ""}])"

# Check signal pins
puts "check_routing_layers: signal pins"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_pins [lsort -unique $high_pins]
check [expr {[llength $high_pins] == 0}] \
  "every signal pin is on $max_routing_layer or below ([llength $high_pins] are not[expr {[llength $high_pins] ? ", first [join [lrange $high_pins 0 4] {, }]" : ""}])"

# Check that VDD and VSS are the only supplies
# The floorplan check judges the pins and straps of these two nets alone.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
check [expr {[lsort $supply_nets] eq {VDD VSS}}] "supply nets are [join [lsort $supply_nets] {, }]"

if {$failures > 0} {
  error "check_routing_layers: $failures checks failed"
}
puts "check_routing_layers: every check passed"
