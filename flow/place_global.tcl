# Global placement and scan chains

source $::env(FLOW_DIR)/open.tcl

open_stage $level_dir/2_2_pdn.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]

# Synthesis buffers go, and repair adds its own
remove_buffers
source $::env(FLOW_DIR)/scan_swap.tcl

# The synchronized rst_n gates the ready, credit and active outputs on the
# west, north and east edges, so its flops are held at the spine centre,
# in the channel between the residual banks, which is nearest to all three.
set reset_flops {}
if {$level eq "speke_det"} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
      lappend banks [$inst getBBox]
    }
  }
  set west [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] 0]
  set east [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] end]
  set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
  set centre_y [expr {([$west yMin] + [$west yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string match "u_reset.stage*" [$inst getName]]} {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus FIRM
      lappend reset_flops $inst
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "Reset synchronizer: [llength $reset_flops] flops held at ([expr {double($centre_x) / $dbu}], [expr {double($centre_y) / $dbu}]) um"
}

global_placement -timing_driven -routability_driven -density 0.65

# detailed placement legalizes them with the rest
foreach inst $reset_flops {
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
save_stage 3_1_place_gp
