set core_period 909
set fabric_sync_inputs [get_pins -of_objects [get_cells {u_ahb_regs.u_acknowledge_sync.* u_ahb_regs.u_alive_sync.*}] -filter {name == D}]
set core_sync_inputs [get_pins -of_objects [get_cells {u_ahb_regs.u_request_sync.* u_ahb_regs.u_alive_echo_sync.*}] -filter {name == D}]

# clk and hclk are asynchronous. The level request, acknowledge and alive flags cross
# through gstm_sync, bounded to one core period so that a level arrives within a cycle
# of its launch, and with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $fabric_sync_inputs
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks hclk] -to $core_sync_inputs

# the data of a transfer is held stable from before its request rises until after the
# acknowledge, and is taken only once the synchronized level is seen, so it gets the
# same bound and no hold check. Towards hclk the bound starts at the core registers, because
# the fabric chain's scan flops also take scan_en, which shift times as a port with both checks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]

# rst_n and ahb_hresetn assert asynchronously at their reset synchronizers, and the
# release is retimed there
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports ahb_hresetn]
set_false_path -hold -from [get_ports ahb_hresetn]
