# Hand-off abstract and timing models read back in a fresh session, as the chip's flow reads them

source $::env(FLOW_DIR)/platform.tcl

set handoff $::env(HANDOFF_DIR)
set level speke_det
set failures 0

proc item {status text} {
  puts [format "%-9s %s" $status $text]
}

proc check {ok text} {
  global failures
  if {$ok} {
    item PASS $text
  } else {
    item FAIL $text
    incr failures
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# kit and abstract
read_lef $tech_lef
item READ "tech LEF $tech_lef"
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
  item READ "LEF $lef"
}
read_lef $handoff/$level.lef
item READ "abstract $handoff/$level.lef"

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  check 0 "no macro $level in $handoff/$level.lef"
  puts "HANDOFF READBACK FAIL"
  exit 1
}
check [$master isBlock] "macro $level, class [$master getType], [microns [$master getWidth]] x [microns [$master getHeight]] um"

# signal pins, all on the signal layers of the top
set signals {}
set directions {}
set pin_layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [list [$mterm getSigType] [llength $layers] [lsort -unique $layers]]
    continue
  }
  set layers [lsort -unique $layers]
  lappend signals [$mterm getName]
  dict incr directions [string tolower [$mterm getIoType]]
  foreach layer $layers {
    dict incr pin_layers $layer
  }
}
set counts {}
dict for {layer count} $pin_layers {
  lappend counts "$count on $layer"
}
set stray [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^M[1-7]$}]
check [expr {[llength $signals] > 0 && ![llength $stray]}] \
  "[llength $signals] signal pins ([dict get $directions input] in, [dict get $directions output] out), [join $counts {, }]"

# power pins on the mesh layers
foreach net {VDD VSS} {
  if {![dict exists $supplies $net]} {
    check 0 "no supply pin $net"
    continue
  }
  lassign [dict get $supplies $net] type shapes layers
  check [expr {[lsort $layers] eq {M8 M9}}] \
    "supply pin $net ([string tolower $type]), $shapes shapes on [join $layers {, }]"
}

# obstructions over the routing layers of the top
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique -dictionary $obstructed]
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    lappend missing $layer
  }
}
set extra [lsearch -all -inline -not -regexp $obstructed {^M[1-7]$}]
check [expr {![llength $missing] && ![llength $extra]}] \
  "obstructions on [join $obstructed {, }][expr {[llength $missing] ? ", none on [join $missing {, }]" : ""}][expr {[llength $extra] ? ", not expected on [join $extra {, }]" : ""}]"

# timing models, one a corner
foreach corner {ss tt ff} {
  set lib $handoff/${level}_$corner.lib
  read_liberty $lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    check 0 "no cell $level in library ${level}_$corner of $lib"
    continue
  }
  set pins {}
  set plain_supplies {}
  set clocks {}
  set inputs 0
  set outputs 0
  set ports 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[$pin is_bus] || [$pin is_bundle]} {
      incr ports
      continue
    }
    if {![$pin is_bus_bit]} {
      incr ports
    }
    # write_timing_model lists the supplies as inputs, not as pg_pin groups
    if {[dict exists $supplies [get_full_name $pin]]} {
      lappend plain_supplies [get_full_name $pin]
      continue
    }
    lappend pins [get_full_name $pin]
    switch [get_property $pin direction] {
      input {
        incr inputs
      }
      output {
        incr outputs
      }
    }
    if {[get_property $pin is_clock]} {
      lappend clocks [get_full_name $pin]
    }
  }
  set arc_sets 0
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arc_sets
    incr arcs [llength [$arc_set timing_arcs]]
  }
  item READ "Liberty $lib: cell $level, $ports ports, [llength $pins] pins ($inputs in, $outputs out), $arc_sets timing arc sets ($arcs arcs), clock pins [join [lsort $clocks] {, }][expr {[llength $plain_supplies] ? ", supplies [join [lsort $plain_supplies] {, }] as plain inputs" : ""}]"
  set only_lef {}
  foreach name $signals {
    if {$name ni $pins} {
      lappend only_lef $name
    }
  }
  set only_lib {}
  foreach name $pins {
    if {$name ni $signals} {
      lappend only_lib $name
    }
  }
  check [expr {![llength $only_lef] && ![llength $only_lib] && $arcs > 0 && [lsort $clocks] eq {clk hclk}}] \
    "${level}_$corner.lib has the abstract's pins, timing arcs and the clocks clk and hclk[expr {[llength $only_lef] ? "; not in the model: [lrange $only_lef 0 4]" : ""}][expr {[llength $only_lib] ? "; not in the abstract: [lrange $only_lib 0 4]" : ""}]"
}

# what an abstract and timing check leaves alone
set read [list $handoff/$level.lef $handoff/${level}_ss.lib $handoff/${level}_tt.lib $handoff/${level}_ff.lib]
foreach file [lsort [glob -nocomplain -directory $handoff *]] {
  if {$file ni $read} {
    item "NOT READ" $file
  }
}

puts "HANDOFF READBACK [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
