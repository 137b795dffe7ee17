# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is left free, so that the switch between shift and capture is timed: from its port
# to the scan flops' SE pins and to the clock gates' test enables, against this clock with the
# budget in budgets.sdc, both its arrival before the capture edge and its hold after the last
# shift edge; the scan paths and the capture paths are timed at the shift period alike

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bank macros have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source flow/gstm_bank_group/budgets.sdc
