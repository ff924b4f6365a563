# Top power grid: rails and M5 to M7 straps for the spine, a mesh on M8 and
# M9, and stacked vias down to the tiles' M5 pins and the SRAMs' M4 pins

source $::env(FLOW_DIR)/open.tcl

read_db $level_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set tiles {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "det_tile"} {
    lappend tiles [$inst getName]
  } elseif {$master in $sram_masters} {
    lappend srams [$inst getName]
  }
}

# Core grid
# Rails match the tile's, and the M5 straps lie on every other one of the
# tile's strap positions as well. At the tile's pitch (5.376 um), 14.4 mV
# (2.05%) dropped along the rails to a spine clock buffer beside an SRAM
# (run 11), so the spine has twice as many. M6 (0.288 um at 10.8 um) crosses
# every tile strap about eight times, and M7 (0.544 um at 12.8 um) brings
# the mesh's current down; they take about 7% and 10% of the signal tracks
# on those layers. M8 and M9 carry only power, so they are wide (1.6 um)
# and dense (6.4 um): M9 is thin, and the top keeps only 2% of drop.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.356
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the spacing rules, so the cuts
# are spread to the pitches that pass
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M6 straps land on the tiles' M5 pins
# Without a halo the spine's VSS straps ended 0.1 um below the north
# tiles' pins, and the router left 106 markers and 53 shorts there (run
# 17). A halo of four rows on the pin edges ends them 2.3 um short.
define_pdn_grid -name tiles -macro -instances $tiles -halo {0 1.08 0 1.08}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps cross their M4 supply stripes
define_pdn_grid -name srams -macro -instances $srams -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.356
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 2_2_pdn
