# Placement: port buffers, repair and legal rows

source $::env(FLOW_DIR)/open.tcl

open_stage $level_dir/3_1_place_gp.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]

buffer_ports -inputs -outputs
estimate_parasitics -placement

# The top's north and south pins lie a tile's height from the spine, so
# long wires get repeaters every 80 um
repair_design -max_wire_length 80

# Pins on the far side of the tiles pull some cells over them in global
# placement, so the legalizer may move a cell by a macro's height
set reach 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set reach [expr {max($reach, [$box getDX], [$box getDY])}]
  }
}
set legalizer_args {}
if {$reach > 0} {
  set reach [expr {int(ceil([ord::dbu_to_microns $reach])) + 10}]
  set legalizer_args [list -max_displacement [list $reach $reach]]
}
detailed_placement {*}$legalizer_args

# Setup repair against the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement {*}$legalizer_args
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set reports $level_dir/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} > $reports/place_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max
report_wns
report_tns
report_design_area
report_cell_usage -file $reports/place_cells.txt

# SLVT share of the placed cells, taps aside
set counts {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(S?L)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
puts [format "Vt: %d LVT, %d SLVT cells, SLVT %.1f%%" [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# Worst setup slack of each register, bits and flop suffix stripped
set worst {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  regsub {(\[\d+\])*(\$_\w+)?/\w+$} [get_full_name [get_property $path endpoint]] {} register
  set slack [get_property $path slack]
  if {![dict exists $worst $register] || $slack < [dict get $worst $register]} {
    dict set worst $register $slack
  }
}
set file [open $reports/place_slack_by_register.txt w]
foreach {register slack} [lsort -stride 2 -index 1 -real $worst] {
  puts $file [format "%-40s %8.1f" $register $slack]
}
close $file

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_place
write_def $level_dir/3_place.def
