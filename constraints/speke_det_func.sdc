# speke_det, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they get twice the derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Scan shift is off in functional operation, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# scan_mode is low in functional operation, so the reset synchronizers stay
# in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# samples, 320 ps
set inputs [get_ports -filter "direction == input" smp_*]
set outputs [get_ports -filter "direction == output" smp_*]
set_input_delay {*}$clk_arrival -max 320 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set_output_delay {*}$clk_arrival -max 320 $outputs
set_output_delay {*}$clk_arrival -min 0 $outputs

# channel rows, 450 ps
set inputs [get_ports -filter "direction == input" chn_*]
set outputs [get_ports -filter "direction == output" chn_*]
set_input_delay {*}$clk_arrival -max 450 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set_output_delay {*}$clk_arrival -max 450 $outputs
set_output_delay {*}$clk_arrival -min 0 $outputs

# upstream link, 500 ps
set inputs [get_ports -filter "direction == input" up_*]
set outputs [get_ports -filter "direction == output" up_*]
set_input_delay {*}$clk_arrival -max 500 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set_output_delay {*}$clk_arrival -max 500 $outputs
set_output_delay {*}$clk_arrival -min 0 $outputs

# downstream link, 450 ps
set inputs [get_ports -filter "direction == input" dn_*]
set outputs [get_ports -filter "direction == output" dn_*]
set_input_delay {*}$clk_arrival -max 450 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set_output_delay {*}$clk_arrival -max 450 $outputs
set_output_delay {*}$clk_arrival -min 0 $outputs

# AHB-Lite, 900 ps on hclk
set inputs [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_arrival -max 900 $inputs
set_input_delay {*}$hclk_arrival -min 0 $inputs
set_output_delay {*}$hclk_arrival -max 900 $outputs
set_output_delay {*}$hclk_arrival -min 0 $outputs

# A chain starts at scan_in and ends at scan_out of the same index, and both
# ports are timed against the clock of its flops. That clock is found by
# following the chain from scan_in through buffers to the first flop or
# tile. A port that drives nothing yet is taken as clk.
proc chain_clock {port} {
  set net [get_nets -quiet [get_full_name $port]]
  for {set step 0} {$step < 32 && [llength $net]} {incr step} {
    set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == input"] 0]
    if {$pin eq ""} {
      break
    }
    set cell [get_cells -of_objects $pin]
    foreach cell_pin [get_pins -of_objects $cell -filter "direction == input"] {
      set clocks [get_property $cell_pin clocks]
      if {[llength $clocks]} {
        return [get_full_name [lindex $clocks 0]]
      }
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return clk
}

# scan chains, 300 ps
# Nothing is captured from the scan ports at speed, but they are timed so
# that no path is left unconstrained. 300 ps is less than any interface
# budget, which leaves room for the route to the farthest tile.
set arrivals [dict create clk $clk_arrival hclk $hclk_arrival]
foreach scan_in [get_ports scan_in*] {
  set arrival [dict get $arrivals [chain_clock $scan_in]]
  set scan_out [get_ports [string map {scan_in scan_out} [get_full_name $scan_in]]]
  set_input_delay {*}$arrival -max 300 $scan_in
  set_input_delay {*}$arrival -min 0 $scan_in
  set_output_delay {*}$arrival -max 300 $scan_out
  set_output_delay {*}$arrival -min 0 $scan_out
}

# resets
# rst_n is sampled only by the first stage of its reset_sync, both when it
# falls and when it rises, so it has a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency 904.2 -from [get_ports rst_n]

# rst_n is asynchronous to clk, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# hresetn is sampled only by the first stage of its reset_sync, so it has a
# bound of one hclk period and no hold check.
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn]

# hresetn is asynchronous to hclk, so no hold check applies to it.
set_false_path -hold -from [get_ports hresetn]

# clock-domain crossings
# Configuration and status cross by a request and acknowledge handshake, and
# the data is held until the synchronized request has been seen. A bound of
# one clk period keeps the data ahead of the request in either direction.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous crossing, clk to hclk: hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous crossing, hclk to clk: the handshake data is bounded as above.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous crossing, hclk to clk: hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
