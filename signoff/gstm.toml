include = "signoff/gstm.limits.toml"
design = "designs/gstm.json"
patience = 4
related_clocks = [["clk", "sensor_clk"]]

[files]
synth = "build/gstm/1_synth.v"
odb = "build/gstm/6_final.odb"
gds = "build/gstm/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gstm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gstm/shift.sdc"]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.v"]

[[macro]]
name = "gstm_bank_group"
lef = "build/gstm_bank_group/gstm_bank_group.lef"
gds = "build/gstm_bank_group/6_final.gds"
lib = { slow = "build/gstm_bank_group/gstm_bank_group_ss.lib", typical = "build/gstm_bank_group/gstm_bank_group_tt.lib", fast = "build/gstm_bank_group/gstm_bank_group_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# scan ports in the functional mode, half the core period on each side
[[timing.port]]
name = ["scan_in*", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.4545]

# shift keeps the functional port budgets, and the scan ports take half its period
[[timing.port]]
name = ["core*"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["throttle"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
