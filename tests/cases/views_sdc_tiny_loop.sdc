# views_sdc_tiny function mode, one port budget set in a loop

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach port $data_inputs { set_input_delay {*}$outside -max 2.0 $port }
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 2.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
