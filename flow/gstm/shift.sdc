# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shift mode
# scan_mode high makes the sensor registers take clk through their mux and holds the sensor's
# own clock pin low. scan_en is left free, so that the switch between shift and capture is
# timed: from its port to the scan flops' SE pins, the clock gates' test enables and the
# partitions' scan_en pins (whose views carry its arcs), against this clock with the budget in
# budgets.sdc, both its arrival before the capture edge and its hold after the last shift edge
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
