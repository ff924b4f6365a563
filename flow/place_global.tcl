# Global placement and scan chains

source $::env(FLOW_DIR)/open.tcl

open_stage $level_dir/2_2_pdn.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]

# Synthesis buffers go, and repair adds its own
remove_buffers
source $::env(FLOW_DIR)/scan_swap.tcl

global_placement -timing_driven -routability_driven -density 0.65
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
save_stage 3_1_place_gp
