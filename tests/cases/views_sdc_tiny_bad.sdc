# views_sdc_tiny function mode, slow corner, with one output budget 0.1 ns too loose
# Written from the generator's output for the slow corner, then the output -max
# delay lowered from 2.0110 to 1.9110 ns.

# Clock
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# At the slow corner the clock reaches the registers at 0.4617 ns on average.
# The budgets count from the register nearest that mean,
# u_in1/CLK,
# which the clock reaches at 0.4425 ns early and 0.4890 ns late.
# Each delay below is the budget with that arrival added for an input and
# taken away for an output, the late arrival for -max and the early one for -min.

set_input_delay -clock clk -max 2.4890 $data_inputs
set_input_delay -clock clk -min 0.4425 $data_inputs
set_output_delay -clock clk -max 1.9110 [all_outputs]
set_output_delay -clock clk -min -0.4425 [all_outputs]
