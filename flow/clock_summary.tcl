# Clock arrival figures

# Return the latest rising arrival at a pin in ps
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Measure one clock's insertion delay, flop skew and SRAM offsets
# Insertion counts every sink: flops, clock gates and SRAM clock pins. Skew
# counts the flip-flops alone. Each SRAM offset is its clock pin's arrival
# minus the mean arrival at the registers that drive its inputs.
proc clock_figures {clock_name} {
  set flop_low 1e9
  set flop_high -1e9
  set insertion -1e9
  set insertion_pin ""
  set flop_count 0
  set offsets {}
  foreach cell [all_registers -cells -clock $clock_name] {
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    foreach pin $clock_pins {
      set arrival [clock_arrival $pin]
      if {$arrival > $insertion} {
        set insertion $arrival
        set insertion_pin [get_full_name $pin]
      }
      if {[string match "fakeram*" [get_property $cell ref_name]]} {
        continue
      }
      incr flop_count
      if {$arrival < $flop_low} {
        set flop_low $arrival
        set low_pin [get_full_name $pin]
      }
      if {$arrival > $flop_high} {
        set flop_high $arrival
        set high_pin [get_full_name $pin]
      }
    }
  }
  if {$flop_count == 0} {
    error "clock: no flip-flop on $clock_name"
  }

  # Clock gates
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $clock_name] < 0} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival > $insertion} {
      set insertion $arrival
      set insertion_pin [get_full_name $pin]
    }
  }

  # SRAM clock offsets
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $clock_name] < 0} {
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[string match fakeram* [get_property $start ref_name]]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $start -filter "is_register_clock"] {
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
      }
    }
    if {$count > 0} {
      lappend offsets [get_full_name $cell] [expr {[clock_arrival $clock_pin] - $sum / $count}] $count
    }
  }

  return [dict create insertion $insertion insertion_pin $insertion_pin \
    flop_low $flop_low low_pin $low_pin flop_high $flop_high high_pin $high_pin \
    skew [expr {$flop_high - $flop_low}] flops $flop_count sram_offsets $offsets]
}

# Report the slowest register clock pin at the slow corner
proc max_clock_sink_slew {} {
  global slow_corner
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_register_clock"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  report_line [format "clock sink slew: at most %.1f ps at %s, at %s on the stage's parasitics" $worst $slow_corner $worst_pin]
}
