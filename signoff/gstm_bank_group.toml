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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
