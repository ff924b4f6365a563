# det_tile, functional mode (times in ps, loads in fF)

# clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional operation, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]

# forward rows: slice and control in, products out
set inputs [get_ports -filter "direction == input" {fwd_* ctl_*}]
set outputs [get_ports -filter "direction == output" fwd_*]
set_input_delay {*}$arrival -max 630 $inputs
set_input_delay {*}$arrival -min 0 $inputs
set_output_delay {*}$arrival -max 630 $outputs
set_output_delay {*}$arrival -min 0 $outputs

# back-projection rows: slice, w, rho and modulation in
set inputs [get_ports {bp_* cfg_*}]
set_input_delay {*}$arrival -max 630 $inputs
set_input_delay {*}$arrival -min 0 $inputs

# priors in
set inputs [get_ports pri_*]
set_input_delay {*}$arrival -max 630 $inputs
set_input_delay {*}$arrival -min 0 $inputs

# messages: read request in, message and completion out
set inputs [get_ports -filter "direction == input" msg_*]
set outputs [get_ports -filter "direction == output" msg_*]
set_input_delay {*}$arrival -max 630 $inputs
set_input_delay {*}$arrival -min 0 $inputs
set_output_delay {*}$arrival -max 630 $outputs
set_output_delay {*}$arrival -min 0 $outputs

# synchronous reset from the spine's pipeline
set_input_delay {*}$arrival -max 630 [get_ports rst_n]
set_input_delay {*}$arrival -min 0 [get_ports rst_n]

# scan chains, timed like the other ports although nothing is captured at speed
set_input_delay {*}$arrival -max 630 [get_ports scan_in*]
set_input_delay {*}$arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$arrival -max 630 [get_ports scan_out*]
set_output_delay {*}$arrival -min 0 [get_ports scan_out*]
