# User tile power grid: M1 and M2 rails, M5 straps as the tile's power pins

source $::env(FLOW_DIR)/open.tcl

read_db $level_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 follow the cells' own rails, doubled on M2 for the vias up.
# Straps on M5 are 0.12 um wide at a 5.376 um pitch (112 tracks). A rail
# then runs at most 2.7 um to a strap, which keeps its drop far below the
# tile's 1% share, and the straps take 7% of the M5 tracks. They also serve
# as the tile's power pins, which the top reaches from M6.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.356
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 2_2_pdn
