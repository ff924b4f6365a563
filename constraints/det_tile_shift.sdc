# det_tile, scan shift mode (times in ps, loads in fF)

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every scan flop takes its scan input while shifting, and every clock gate
# is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]

# scan chains
# The tester's share of each shift cycle is half the period, so the tile
# keeps the other half for its wire to the first and from the last flop.
set_input_delay {*}$arrival -max 2500 [get_ports scan_in*]
set_input_delay {*}$arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$arrival -max 2500 [get_ports scan_out*]
set_output_delay {*}$arrival -min 0 [get_ports scan_out*]

# Functional ports keep their functional budgets, which are easy at the
# shift period.
set inputs [get_ports -filter "direction == input" {rst_n fwd_* ctl_* bp_* cfg_* pri_* msg_*}]
set outputs [get_ports -filter "direction == output" {fwd_* msg_*}]
set_input_delay {*}$arrival -max 630 $inputs
set_input_delay {*}$arrival -min 0 $inputs
set_output_delay {*}$arrival -max 630 $outputs
set_output_delay {*}$arrival -min 0 $outputs
