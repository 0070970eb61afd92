# core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# shift mode holds scan shift on, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# scan holds test mode high, so rst_n drives the core reset through the bypass
set_case_analysis 1 [get_ports test_mode]

# constant response bits
# slice responses use data bits 16 to 0 and switch responses bits 19 to 0, and each partition ties the
# bits above low, so they reach the stations as constants with no timing arc behind them
for {set bit 17} {$bit < 31} {incr bit} {
  set_case_analysis 0 [get_pins u_slice*/config_response_data\[$bit\]]
}
for {set bit 20} {$bit < 31} {incr bit} {
  set_case_analysis 0 [get_pins u_switch/config_response_data\[$bit\]]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tester inputs and outputs
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
