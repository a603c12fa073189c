# Continuous integration check after global placement

source flow/open.tcl
open_checkpoint global_place
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "ci_check: FAIL $text"
  incr failures
}

# Check for unconstrained endpoints
puts "ci_check: unconstrained endpoints"
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints, listed above"
}

# Check macros against the core and each other
puts "ci_check: macro placement"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "ci_check: [llength $macros] macros checked"

# Check every supply pin and the grid
puts "ci_check: supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins have no net"
}
# Check the grid as a floorplan, since cells are not on their rows until legalized
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  error "ci_check: $failures failures"
}
puts "ci_check: pass"
