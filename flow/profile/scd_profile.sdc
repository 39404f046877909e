# Profile unit placed alone

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Unit ports
# Every input and output meets a register of a neighbouring unit, so 2 ns on each side covers that
# register's clock to output and the wire across the block.
set unit_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $unit_inputs
set_load 0.005 [all_outputs]
set_input_delay -clock clk -max 2.0 $unit_inputs
set_input_delay -clock clk -min 0.0 $unit_inputs
set_output_delay -clock clk -max 2.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
