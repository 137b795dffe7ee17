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


# supply bumps: 16 um pads, VDD and VSS alternating every 50 um in two rows, and the sensor's
# rail on a bump of its own; the feed points below are written by scripts/bump_map.py
[power]
sources.VDD = [["M9", 42.62, 39.6], ["M9", 42.62, 43.6], ["M9", 42.62, 47.6], ["M9", 42.62, 51.6], ["M9", 142.62, 39.6], ["M9", 142.62, 43.6], ["M9", 142.62, 47.6], ["M9", 142.62, 51.6], ["M9", 242.62, 39.6], ["M9", 242.62, 43.6], ["M9", 242.62, 47.6], ["M9", 242.62, 51.6], ["M9", 342.62, 39.6], ["M9", 342.62, 43.6], ["M9", 342.62, 47.6], ["M9", 342.62, 51.6], ["M9", 442.62, 39.6], ["M9", 442.62, 43.6], ["M9", 442.62, 47.6], ["M9", 442.62, 51.6], ["M9", 542.62, 39.6], ["M9", 542.62, 43.6], ["M9", 542.62, 47.6], ["M9", 542.62, 51.6], ["M9", 642.62, 39.6], ["M9", 642.62, 43.6], ["M9", 642.62, 47.6], ["M9", 642.62, 51.6], ["M9", 742.62, 39.6], ["M9", 742.62, 43.6], ["M9", 742.62, 47.6], ["M9", 742.62, 51.6], ["M9", 842.62, 39.6], ["M9", 842.62, 43.6], ["M9", 842.62, 47.6], ["M9", 842.62, 51.6], ["M9", 942.62, 39.6], ["M9", 942.62, 43.6], ["M9", 942.62, 47.6], ["M9", 942.62, 51.6], ["M9", 1042.62, 39.6], ["M9", 1042.62, 43.6], ["M9", 1042.62, 47.6], ["M9", 1042.62, 51.6], ["M9", 102.62, 130.8], ["M9", 102.62, 134.8], ["M9", 102.62, 138.8], ["M9", 102.62, 142.8], ["M9", 202.62, 130.8], ["M9", 202.62, 134.8], ["M9", 202.62, 138.8], ["M9", 202.62, 142.8], ["M9", 302.62, 130.8], ["M9", 302.62, 134.8], ["M9", 302.62, 138.8], ["M9", 302.62, 142.8], ["M9", 402.62, 130.8], ["M9", 402.62, 134.8], ["M9", 402.62, 138.8], ["M9", 402.62, 142.8], ["M9", 502.62, 130.8], ["M9", 502.62, 134.8], ["M9", 502.62, 138.8], ["M9", 502.62, 142.8], ["M9", 602.62, 130.8], ["M9", 602.62, 134.8], ["M9", 602.62, 138.8], ["M9", 602.62, 142.8], ["M9", 702.62, 130.8], ["M9", 702.62, 134.8], ["M9", 702.62, 138.8], ["M9", 702.62, 142.8], ["M9", 802.62, 130.8], ["M9", 802.62, 134.8], ["M9", 802.62, 138.8], ["M9", 802.62, 142.8], ["M9", 902.62, 130.8], ["M9", 902.62, 134.8], ["M9", 902.62, 138.8], ["M9", 902.62, 142.8], ["M9", 1002.62, 130.8], ["M9", 1002.62, 134.8], ["M9", 1002.62, 138.8], ["M9", 1002.62, 142.8]]
sources.VSS = [["M9", 99.42, 39.6], ["M9", 99.42, 43.6], ["M9", 99.42, 47.6], ["M9", 99.42, 51.6], ["M9", 199.42, 39.6], ["M9", 199.42, 43.6], ["M9", 199.42, 47.6], ["M9", 199.42, 51.6], ["M9", 299.42, 39.6], ["M9", 299.42, 43.6], ["M9", 299.42, 47.6], ["M9", 299.42, 51.6], ["M9", 399.42, 39.6], ["M9", 399.42, 43.6], ["M9", 399.42, 47.6], ["M9", 399.42, 51.6], ["M9", 499.42, 39.6], ["M9", 499.42, 43.6], ["M9", 499.42, 47.6], ["M9", 499.42, 51.6], ["M9", 599.42, 39.6], ["M9", 599.42, 43.6], ["M9", 599.42, 47.6], ["M9", 599.42, 51.6], ["M9", 699.42, 39.6], ["M9", 699.42, 43.6], ["M9", 699.42, 47.6], ["M9", 699.42, 51.6], ["M9", 799.42, 39.6], ["M9", 799.42, 43.6], ["M9", 799.42, 47.6], ["M9", 799.42, 51.6], ["M9", 899.42, 39.6], ["M9", 899.42, 43.6], ["M9", 899.42, 47.6], ["M9", 899.42, 51.6], ["M9", 999.42, 39.6], ["M9", 999.42, 43.6], ["M9", 999.42, 47.6], ["M9", 999.42, 51.6], ["M9", 159.42, 130.8], ["M9", 159.42, 134.8], ["M9", 159.42, 138.8], ["M9", 159.42, 142.8], ["M9", 259.42, 130.8], ["M9", 259.42, 134.8], ["M9", 259.42, 138.8], ["M9", 259.42, 142.8], ["M9", 359.42, 130.8], ["M9", 359.42, 134.8], ["M9", 359.42, 138.8], ["M9", 359.42, 142.8], ["M9", 459.42, 130.8], ["M9", 459.42, 134.8], ["M9", 459.42, 138.8], ["M9", 459.42, 142.8], ["M9", 559.42, 130.8], ["M9", 559.42, 134.8], ["M9", 559.42, 138.8], ["M9", 559.42, 142.8], ["M9", 659.42, 130.8], ["M9", 659.42, 134.8], ["M9", 659.42, 138.8], ["M9", 659.42, 142.8], ["M9", 759.42, 130.8], ["M9", 759.42, 134.8], ["M9", 759.42, 138.8], ["M9", 759.42, 142.8], ["M9", 859.42, 130.8], ["M9", 859.42, 134.8], ["M9", 859.42, 138.8], ["M9", 859.42, 142.8], ["M9", 959.42, 130.8], ["M9", 959.42, 134.8], ["M9", 959.42, 138.8], ["M9", 959.42, 142.8], ["M9", 1059.42, 130.8], ["M9", 1059.42, 134.8], ["M9", 1059.42, 138.8], ["M9", 1059.42, 142.8]]
sources.VDD_SENSE = [["M9", 545.056, 89.2], ["M9", 545.056, 93.2], ["M9", 553.056, 89.2], ["M9", 553.056, 93.2]]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# clock domain crossings
# fabric and core domains meet only in the configuration slave's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge_core", "u_ahb_regs.alive_core", "u_ahb_regs.request", "u_ahb_regs.u_alive_sync.g_bit[0].u_second"]
reason = "request, acknowledge and the two alive flags of the handshake, each a single level into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_hreset_sync.u_first", "u_hreset_sync.u_second"]
reason = "the fabric reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.phase_index", "u_ahb_regs.phase_write", "u_ahb_regs.request_fields", "u_ahb_regs.desc_src", "u_ahb_regs.desc_stride", "u_ahb_regs.desc_rows", "u_ahb_regs.desc_beats", "u_ahb_regs.desc_dst_word", "u_ahb_regs.desc_dst_stride"]
to = ["u_ahb_regs.captured_index", "u_ahb_regs.captured_write", "u_ahb_regs.captured_fields", "u_ahb_regs.push_descriptor"]
reason = "the fabric side holds the transfer's fields from before the request rises until the acknowledge falls, and the core side captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response_rdata_core", "u_ahb_regs.response_error_core"]
to = ["u_ahb_regs.response_rdata_fabric", "u_ahb_regs.response_error_fabric"]
reason = "the core side holds the response from before the acknowledge rises, and the fabric side takes it only on the synchronized acknowledge"

# scan ports in the functional mode
# the fabric chain's last register drives scan_out[19], which the functional SDC budgets against
# the fabric clock, so that path is synchronous and is no crossing
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank_group*.scan_in"]
reason = "the scan ports carry nothing in the functional mode, where scan_en holds every flop on its functional input; shift times the chains"

# fixed fields of every read burst (interface specification, AXI4 read master)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]", "axi_arcache[0]", "axi_arcache[1]", "axi_arcache[2]", "axi_arcache[3]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "bursts start on 32-byte beats and are at most 64 beats long, with fixed size, burst type, cache and protection attributes, so these address and length bits and attribute fields never change"

# inputs that the specification ignores (interface specification, AHB-Lite slave and AXI behaviour)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]", "axi_rresp[0]"]
reason = "registers are word accessed, so address bits 1 and 0 are ignored, burst and protection attributes are ignored, a transfer is told by htrans[1] alone, and an error beat by rresp[1] alone"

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
