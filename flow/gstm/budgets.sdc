set core_period [get_property [get_clocks clk] period]
set core_inputs [get_ports {core*_req_valid core*_req_write core*_req_x* core*_req_y* core*_req_dx* core*_req_dy* core*_req_wdata*}]
set core_outputs [get_ports {core*_req_ready core*_rsp_*}]
set axi_inputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_arvalid axi_rready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp* ahb_hrdata*}]

# chain 19 is the fabric domain's own, so its ports go with hclk
set fabric_scan_inputs [get_ports {scan_in[19]}]
set fabric_scan_outputs [get_ports {scan_out[19]}]
set scan_inputs {}
foreach port [get_ports {scan_mode scan_in*}] {
  if {[get_full_name $port] ne {scan_in[19]}} {
    lappend scan_inputs $port
  }
}
set scan_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne {scan_out[19]}} {
    lappend scan_outputs $port
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $core_outputs
set_load 10 [concat $axi_outputs $ahb_outputs [get_ports throttle] $scan_outputs $fabric_scan_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# core ports, the neighbours abut
set_input_delay {*}$core_clock -max 320 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 320 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI read master, the NoC at the far west end
set_input_delay {*}$core_clock -max 500 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 500 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# thermal throttle
set_output_delay {*}$core_clock -max 450 [get_ports throttle]
set_output_delay {*}$core_clock -min 0 [get_ports throttle]

# scan enable, a tenth of the shift period, so that its trees across the strip and inside the
# partitions have the rest; func.sdc holds it at 0, and shift.sdc times it
set_input_delay {*}$core_clock -max 1000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# other scan ports, half the period on each side
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# AHB-Lite slave on the fabric clock
set fabric_clock [at_mean_arrival hclk]
set_input_delay {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# the fabric chain, the only one on hclk, takes half the fabric period on each side
set fabric_period [get_property [get_clocks hclk] period]
set_input_delay {*}$fabric_clock -max [expr {$fabric_period / 2}] $fabric_scan_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_clock -max [expr {$fabric_period / 2}] $fabric_scan_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_scan_outputs
