include = "signoff/gstm_bank_group.limits.toml"
design = "designs/gstm_bank_group.json"

[files]
synth = "build/gstm_bank_group/1_synth.v"
odb = "build/gstm_bank_group/6_final.odb"
gds = "build/gstm_bank_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gstm_bank_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gstm_bank_group/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the partition has no clock mux, and its clock gates take scan_en as their test enable, so the
# test mode that the top's muxes use reaches nothing here
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's port list follows the top's scan interface; no logic in the partition depends on the test mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# the partition is tested where it stands, so the top's other macros must be known to its bench
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.v"]

# the partition's own budgets, which hold in all four placements (integration notes, Budgets)
[[timing.port]]
name = ["col*_req_*"]
input_ns = [0.025, 0.55]

# tied at the top, so its budget is 1 ps after the clock edge
[[timing.port]]
name = ["group_index*"]
input_ns = [0.0, 0.001]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.025, 0.3]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["scan_in*", "scan_mode"]
input_ns = [0.0, 0.4545]

[[timing.port]]
name = ["col*_rsp_*"]
output_ns = [0.0, 0.632]

[[timing.port]]
name = ["req_hold*", "pending_half*"]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
