set clock_period [get_property [get_clocks clk] period]
set request_inputs [get_ports {col*_req_*}]
set response_outputs [get_ports {col*_rsp_*}]
set grant_outputs [get_ports {req_hold* pending_half*}]
set scan_inputs [get_ports {scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# drivers and loads
# timing views are written without the driver, which would otherwise be counted into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests from the top's mapper registers, late after the wire across the strip and
# never earlier than a register's clock to output
set_input_delay {*}$outside -max 550 $request_inputs
set_input_delay {*}$outside -min 25 $request_inputs

# reset from a stage register that the top places next to the partition, earlier than the
# requests because it enters the copies' load enables
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# grants to the top's clock gates, 600 ps after the clock at the pin
set_output_delay {*}$outside -max [expr {$clock_period - 600 - 27}] $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs

# responses to the output registers at the core pins, 250 ps after the clock at the pin
set_output_delay {*}$outside -max [expr {$clock_period - 250 - 27}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# scan enable, driven from the top's port, so that its tree inside the partition has most of
# the cycle; shift.sdc times it against the 10 ns shift clock, func.sdc holds it at 0, and the
# flow's repairs, which free it, time it against the core clock
set_input_delay {*}$outside -max 150 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# other scan ports, half the period on each side
set_input_delay {*}$outside -max [expr {$clock_period / 2}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$clock_period / 2}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# group_index is tied to a constant at the top and never changes, so it is timed from 1 ps
# after the clock edge; a cut would leave the input without a bound, and a request's 550 ps
# would time a transition that cannot happen (-204 ps placed into the macro pins)
set_input_delay {*}$outside -max 1 [get_ports group_index*]
set_input_delay {*}$outside -min 0 [get_ports group_index*]
