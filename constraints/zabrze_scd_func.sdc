# Zabrze-SCD functional mode

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode is off in functional operation, which selects the synchronized core reset and leaves
# the clock gates to their enables. scan_en stays free so that shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]

# Loads
set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
set_load 0.020 [get_ports {hreadyout hresp hrdata[*] irq}]

# Drivers
# Leave the drivers out of a timing model, because the model writer counts a driving cell into every arc.
if {![info exists ::block_model] || !$::block_model} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk rst_n hresetn}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in[*]}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Bin stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.9 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# AHB-Lite slave and interrupt
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Fabric reset, released on an hclk edge as AMBA delivers it
set_input_delay {*}$fabric -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Scan ports, quiet in functional operation
set_input_delay {*}$core -max 3.9 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# rst_n is asserted without regard to either clock and released through u_reset_sync, so its
# paths are bounded to one core period and never checked for hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are asynchronous. Every path between them ends in an scd_sync first stage or in a
# register whose data is held until a synchronized request selects it, so each direction is bounded
# to one core period and never checked for hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
