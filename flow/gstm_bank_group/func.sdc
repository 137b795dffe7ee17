# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# the scan enable stays low outside shift, and shift.sdc times it with the scan paths
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bank macros have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source flow/gstm_bank_group/budgets.sdc

# scan data moves only in shift, which shift.sdc times, so the chain ends carry nothing here;
# the scan inputs keep their budget, so that the flow repairs the chain heads' hold with the
# rest (they missed hold by 64 ps in shift when cut here, run 542295d)
set_false_path -to [get_ports scan_out*]
