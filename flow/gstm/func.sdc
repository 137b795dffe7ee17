# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# sensor sample clock
# defined on the clock mux after the divider register, because the tree builder fails on
# a generated clock at a register's own output
create_generated_clock -name sensor_clk -source [get_ports clk] -divide_by 16 \
  [get_pins u_sensor_if.u_sample_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 27 [get_clocks sensor_clk]
set_clock_uncertainty -hold 8 [get_clocks sensor_clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty 75 [get_clocks hclk]

# functional mode
# scan_mode low selects the divided clock at the sensor clock muxes, and the scan enable
# stays low outside shift, where shift.sdc times it with the scan paths
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/gstm/crossings.sdc

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the prefetch buffers and the descriptor queue have only a typical view, so they take
# twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

source flow/gstm/budgets.sdc

# scan outputs carry nothing in the functional mode, where no receiver samples them, and
# shift.sdc times them; the chain ends lie anywhere in the strip, up to 900 um from the pins
set_false_path -to [get_ports scan_out*]

# scan inputs likewise reach only the scan pins of the chain heads, which scan_en at 0 keeps
# off every flop here; shift.sdc times them (the top's own chains have heads only once they
# are stitched)
set chain_heads [get_cells -quiet -filter {ref_name != gstm_bank_group} \
  -of_objects [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter {direction == input}]]
if {[llength $chain_heads] > 0} {
  set_false_path -from [get_ports scan_in*]
}

# the sensor registers share a chain with the core domain, as both take clk in shift; in the
# functional mode their scan inputs see a clk launch against the divided clock's late edge,
# which scan_en at 0 keeps from ever being captured (the netlist has scan inputs only once
# the flops are replaced)
set sensor_scan_inputs [get_pins -quiet -of_objects [all_registers -clock sensor_clk] -filter {name == SI}]
if {[llength $sensor_scan_inputs] > 0} {
  set_false_path -from [get_clocks clk] -to $sensor_scan_inputs
}
