# Checks on the globally placed level: constraints, macros and supplies

source $::env(FLOW_DIR)/open.tcl

set failures {}
read_libraries {ss ff}
read_db $level_dir/3_1_place_gp.odb

# Every object that the SDC names must exist
sta::redirect_string_begin
if {[catch {read_constraints $::env(SDC_FUNC) {ss ff}} error]} {
  lappend failures "SDC: $error"
}
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {^\[WARNING STA-\d+\] .*not found} $line]} {
    lappend failures "SDC: $line"
  }
}

# Every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[string match "Warning: There*" $line]} {
    lappend failures "timing: $line"
  }
}

# Macros lie inside the core, on the manufacturing grid, placed and fixed,
# with a legal orientation, and overlap nothing
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros"

# Every supply pin is on its net, and each net is one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "FLOW CHECK PASS"
