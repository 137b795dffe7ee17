# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shift mode
# every scan flop takes its scan input and the clock gates pass the clock; the sensor
# registers take clk through their mux and the sensor's own clock pin is held low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source flow/gstm/crossings.sdc

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the prefetch buffers and the descriptor queue have only a typical view, so they take
# twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

source flow/gstm/budgets.sdc

# every output carries 10 fF in shift, the core ports too
set_load 10 [all_outputs]
