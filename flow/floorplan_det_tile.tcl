# User tile floorplan: outline, pins and taps

source $::env(FLOW_DIR)/open.tcl

read_physical_views
read_libraries {ss}
read_verilog $level_dir/1_synth.v
link_design det_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is sized for 58% utilization of the placed tile. Placement adds
# to the synthesized area: scan flops (about 12%), taps (2%), and the tree,
# repair and hold buffers (about 14%), so we take a growth of 1.30.
set growth 1.30
set utilization 0.58
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * $growth / $utilization}]

# The tile's shape is chosen so that the whole block, with its two rows of
# tiles, channels and spine, comes to the block's aspect ratio
source $::env(FLOW_DIR)/outline.tcl
set margin 1.08
# Widths step by 0.432 um, a whole number of sites and of M5 tracks
set x_step 0.432
set y_step [expr {2 * $row_height}]
set width_extra [expr {2 * $edge_margin + 2 * $side_margin + ($tile_columns - 1) * $tile_channel}]
set height_extra [expr {2 * $edge_margin + $spine_height}]
set slack [expr {$block_aspect * $height_extra - $width_extra - 2 * $margin * ($tile_columns - 2 * $block_aspect)}]
set quadratic_a [expr {double($tile_columns)}]
set quadratic_c [expr {2 * $block_aspect * $core_area}]
set core_width [expr {($slack + sqrt($slack * $slack + 4 * $quadratic_a * $quadratic_c)) / (2 * $quadratic_a)}]
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_area / $core_width / $y_step) * $y_step}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Tile: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins
# Every pin is on the south edge, which faces the spine in both rows. From
# west to east: the forward row and its products, then clock, reset,
# configuration and scan, then the back-projection inputs, then the prior
# and message ports.
set pin_groups {
  {ctl_valid ctl_slot ctl_row ctl_iter ctl_parity fwd_h fwd_p_i fwd_p_q fwd_q}
  {cfg_mod rst_n clk scan_en scan_in scan_out}
  {bp_valid bp_slot bp_row bp_iter bp_parity bp_h bp_w_i bp_w_q bp_rho}
  {pri_valid pri_slot pri_parity pri_data msg_rd msg_slot msg_parity msg_data msg_done msg_done_slot msg_done_parity}
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict lappend ports $base [list $name [expr {$bit eq "" ? 0 : $bit}]]
  }
}

set ordered {}
foreach group $pin_groups {
  set names {}
  foreach base $group {
    if {![dict exists $ports $base]} {
      error "det_tile has no port $base"
    }
    foreach bit [lsort -integer -index 1 [dict get $ports $base]] {
      lappend names [lindex $bit 0]
    }
    dict unset ports $base
  }
  lappend ordered $names
}
if {[dict size $ports] > 0} {
  error "ports without a place on the edge: [dict keys $ports]"
}

# Pins sit on M5 tracks at an even pitch, with one empty slot between groups
set track_pitch 0.048
set track_offset 0.012
set pin_count [llength [concat {*}$ordered]]
set slots [expr {$pin_count + [llength $ordered] - 1}]
set first_track [expr {int(ceil(($margin + 1.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($margin + $core_width - 1.0 - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ($slots - 1)}]
if {$step < 2} {
  error "$pin_count pins do not fit on the south edge"
}
set track [expr {$first_track + ($last_track - $first_track - $step * ($slots - 1)) / 2}]
foreach names $ordered {
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096} -placed_status
    incr track $step
  }
  incr track $step
}

# Taps at the kit's distance
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

report_design_area
save_stage 2_1_floorplan
