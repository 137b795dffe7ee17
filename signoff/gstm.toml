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


# supply bumps: 16 um pads on a 40 um grid, VDD and VSS alternating, and the sensor's rail on a
# bump of its own; the feed points below are written by scripts/bump_map.py
[power]
sources.VDD = [["M9", 19.484, 15.48], ["M9", 19.484, 19.48], ["M9", 19.484, 23.48], ["M9", 19.484, 27.48], ["M9", 99.484, 15.48], ["M9", 99.484, 19.48], ["M9", 99.484, 23.48], ["M9", 99.484, 27.48], ["M9", 179.484, 15.48], ["M9", 179.484, 19.48], ["M9", 179.484, 23.48], ["M9", 179.484, 27.48], ["M9", 259.484, 15.48], ["M9", 259.484, 19.48], ["M9", 259.484, 23.48], ["M9", 259.484, 27.48], ["M9", 339.484, 15.48], ["M9", 339.484, 19.48], ["M9", 339.484, 23.48], ["M9", 339.484, 27.48], ["M9", 419.484, 15.48], ["M9", 419.484, 19.48], ["M9", 419.484, 23.48], ["M9", 419.484, 27.48], ["M9", 499.484, 15.48], ["M9", 499.484, 19.48], ["M9", 499.484, 23.48], ["M9", 499.484, 27.48], ["M9", 579.484, 15.48], ["M9", 579.484, 19.48], ["M9", 579.484, 23.48], ["M9", 579.484, 27.48], ["M9", 659.484, 15.48], ["M9", 659.484, 19.48], ["M9", 659.484, 23.48], ["M9", 659.484, 27.48], ["M9", 739.484, 15.48], ["M9", 739.484, 19.48], ["M9", 739.484, 23.48], ["M9", 739.484, 27.48], ["M9", 819.484, 15.48], ["M9", 819.484, 19.48], ["M9", 819.484, 23.48], ["M9", 819.484, 27.48], ["M9", 899.484, 15.48], ["M9", 899.484, 19.48], ["M9", 899.484, 23.48], ["M9", 899.484, 27.48], ["M9", 979.484, 15.48], ["M9", 979.484, 19.48], ["M9", 979.484, 23.48], ["M9", 979.484, 27.48], ["M9", 1059.484, 15.48], ["M9", 1059.484, 19.48], ["M9", 1059.484, 23.48], ["M9", 1059.484, 27.48], ["M9", 1139.484, 15.48], ["M9", 1139.484, 19.48], ["M9", 1139.484, 23.48], ["M9", 1139.484, 27.48], ["M9", 1219.484, 15.48], ["M9", 1219.484, 19.48], ["M9", 1219.484, 23.48], ["M9", 1219.484, 27.48], ["M9", 59.484, 58.44], ["M9", 59.484, 62.44], ["M9", 59.484, 66.44], ["M9", 59.484, 70.44], ["M9", 139.484, 58.44], ["M9", 139.484, 62.44], ["M9", 139.484, 66.44], ["M9", 139.484, 70.44], ["M9", 219.484, 58.44], ["M9", 219.484, 62.44], ["M9", 219.484, 66.44], ["M9", 219.484, 70.44], ["M9", 299.484, 58.44], ["M9", 299.484, 62.44], ["M9", 299.484, 66.44], ["M9", 299.484, 70.44], ["M9", 379.484, 58.44], ["M9", 379.484, 62.44], ["M9", 379.484, 66.44], ["M9", 379.484, 70.44], ["M9", 459.484, 58.44], ["M9", 459.484, 62.44], ["M9", 459.484, 66.44], ["M9", 459.484, 70.44], ["M9", 539.484, 58.44], ["M9", 539.484, 62.44], ["M9", 539.484, 66.44], ["M9", 539.484, 70.44], ["M9", 619.484, 58.44], ["M9", 619.484, 62.44], ["M9", 619.484, 66.44], ["M9", 619.484, 70.44], ["M9", 699.484, 58.44], ["M9", 699.484, 62.44], ["M9", 699.484, 66.44], ["M9", 699.484, 70.44], ["M9", 779.484, 58.44], ["M9", 779.484, 62.44], ["M9", 779.484, 66.44], ["M9", 779.484, 70.44], ["M9", 859.484, 58.44], ["M9", 859.484, 62.44], ["M9", 859.484, 66.44], ["M9", 859.484, 70.44], ["M9", 939.484, 58.44], ["M9", 939.484, 62.44], ["M9", 939.484, 66.44], ["M9", 939.484, 70.44], ["M9", 1019.484, 58.44], ["M9", 1019.484, 62.44], ["M9", 1019.484, 66.44], ["M9", 1019.484, 70.44], ["M9", 1099.484, 58.44], ["M9", 1099.484, 62.44], ["M9", 1099.484, 66.44], ["M9", 1099.484, 70.44], ["M9", 1179.484, 58.44], ["M9", 1179.484, 62.44], ["M9", 1179.484, 66.44], ["M9", 1179.484, 70.44], ["M9", 1259.484, 58.44], ["M9", 1259.484, 62.44], ["M9", 1259.484, 66.44], ["M9", 1259.484, 70.44], ["M9", 19.484, 101.4], ["M9", 19.484, 105.4], ["M9", 19.484, 109.4], ["M9", 19.484, 113.4], ["M9", 99.484, 101.4], ["M9", 99.484, 105.4], ["M9", 99.484, 109.4], ["M9", 99.484, 113.4], ["M9", 179.484, 101.4], ["M9", 179.484, 105.4], ["M9", 179.484, 109.4], ["M9", 179.484, 113.4], ["M9", 259.484, 101.4], ["M9", 259.484, 105.4], ["M9", 259.484, 109.4], ["M9", 259.484, 113.4], ["M9", 339.484, 101.4], ["M9", 339.484, 105.4], ["M9", 339.484, 109.4], ["M9", 339.484, 113.4], ["M9", 419.484, 101.4], ["M9", 419.484, 105.4], ["M9", 419.484, 109.4], ["M9", 419.484, 113.4], ["M9", 499.484, 101.4], ["M9", 499.484, 105.4], ["M9", 499.484, 109.4], ["M9", 499.484, 113.4], ["M9", 579.484, 101.4], ["M9", 579.484, 105.4], ["M9", 579.484, 109.4], ["M9", 579.484, 113.4], ["M9", 739.484, 101.4], ["M9", 739.484, 105.4], ["M9", 739.484, 109.4], ["M9", 739.484, 113.4], ["M9", 819.484, 101.4], ["M9", 819.484, 105.4], ["M9", 819.484, 109.4], ["M9", 819.484, 113.4], ["M9", 899.484, 101.4], ["M9", 899.484, 105.4], ["M9", 899.484, 109.4], ["M9", 899.484, 113.4], ["M9", 979.484, 101.4], ["M9", 979.484, 105.4], ["M9", 979.484, 109.4], ["M9", 979.484, 113.4], ["M9", 1059.484, 101.4], ["M9", 1059.484, 105.4], ["M9", 1059.484, 109.4], ["M9", 1059.484, 113.4], ["M9", 1139.484, 101.4], ["M9", 1139.484, 105.4], ["M9", 1139.484, 109.4], ["M9", 1139.484, 113.4], ["M9", 1219.484, 101.4], ["M9", 1219.484, 105.4], ["M9", 1219.484, 109.4], ["M9", 1219.484, 113.4], ["M9", 59.484, 144.36], ["M9", 59.484, 148.36], ["M9", 59.484, 152.36], ["M9", 59.484, 156.36], ["M9", 139.484, 144.36], ["M9", 139.484, 148.36], ["M9", 139.484, 152.36], ["M9", 139.484, 156.36], ["M9", 219.484, 144.36], ["M9", 219.484, 148.36], ["M9", 219.484, 152.36], ["M9", 219.484, 156.36], ["M9", 299.484, 144.36], ["M9", 299.484, 148.36], ["M9", 299.484, 152.36], ["M9", 299.484, 156.36], ["M9", 379.484, 144.36], ["M9", 379.484, 148.36], ["M9", 379.484, 152.36], ["M9", 379.484, 156.36], ["M9", 459.484, 144.36], ["M9", 459.484, 148.36], ["M9", 459.484, 152.36], ["M9", 459.484, 156.36], ["M9", 539.484, 144.36], ["M9", 539.484, 148.36], ["M9", 539.484, 152.36], ["M9", 539.484, 156.36], ["M9", 619.484, 144.36], ["M9", 619.484, 148.36], ["M9", 619.484, 152.36], ["M9", 619.484, 156.36], ["M9", 699.484, 144.36], ["M9", 699.484, 148.36], ["M9", 699.484, 152.36], ["M9", 699.484, 156.36], ["M9", 779.484, 144.36], ["M9", 779.484, 148.36], ["M9", 779.484, 152.36], ["M9", 779.484, 156.36], ["M9", 859.484, 144.36], ["M9", 859.484, 148.36], ["M9", 859.484, 152.36], ["M9", 859.484, 156.36], ["M9", 939.484, 144.36], ["M9", 939.484, 148.36], ["M9", 939.484, 152.36], ["M9", 939.484, 156.36], ["M9", 1019.484, 144.36], ["M9", 1019.484, 148.36], ["M9", 1019.484, 152.36], ["M9", 1019.484, 156.36], ["M9", 1099.484, 144.36], ["M9", 1099.484, 148.36], ["M9", 1099.484, 152.36], ["M9", 1099.484, 156.36], ["M9", 1179.484, 144.36], ["M9", 1179.484, 148.36], ["M9", 1179.484, 152.36], ["M9", 1179.484, 156.36], ["M9", 1259.484, 144.36], ["M9", 1259.484, 148.36], ["M9", 1259.484, 152.36], ["M9", 1259.484, 156.36], ["M9", 19.484, 187.32], ["M9", 19.484, 191.32], ["M9", 19.484, 195.32], ["M9", 19.484, 199.32], ["M9", 99.484, 187.32], ["M9", 99.484, 191.32], ["M9", 99.484, 195.32], ["M9", 99.484, 199.32], ["M9", 179.484, 187.32], ["M9", 179.484, 191.32], ["M9", 179.484, 195.32], ["M9", 179.484, 199.32], ["M9", 259.484, 187.32], ["M9", 259.484, 191.32], ["M9", 259.484, 195.32], ["M9", 259.484, 199.32], ["M9", 339.484, 187.32], ["M9", 339.484, 191.32], ["M9", 339.484, 195.32], ["M9", 339.484, 199.32], ["M9", 419.484, 187.32], ["M9", 419.484, 191.32], ["M9", 419.484, 195.32], ["M9", 419.484, 199.32], ["M9", 499.484, 187.32], ["M9", 499.484, 191.32], ["M9", 499.484, 195.32], ["M9", 499.484, 199.32], ["M9", 579.484, 187.32], ["M9", 579.484, 191.32], ["M9", 579.484, 195.32], ["M9", 579.484, 199.32], ["M9", 659.484, 187.32], ["M9", 659.484, 191.32], ["M9", 659.484, 195.32], ["M9", 659.484, 199.32], ["M9", 739.484, 187.32], ["M9", 739.484, 191.32], ["M9", 739.484, 195.32], ["M9", 739.484, 199.32], ["M9", 819.484, 187.32], ["M9", 819.484, 191.32], ["M9", 819.484, 195.32], ["M9", 819.484, 199.32], ["M9", 899.484, 187.32], ["M9", 899.484, 191.32], ["M9", 899.484, 195.32], ["M9", 899.484, 199.32], ["M9", 979.484, 187.32], ["M9", 979.484, 191.32], ["M9", 979.484, 195.32], ["M9", 979.484, 199.32], ["M9", 1059.484, 187.32], ["M9", 1059.484, 191.32], ["M9", 1059.484, 195.32], ["M9", 1059.484, 199.32], ["M9", 1139.484, 187.32], ["M9", 1139.484, 191.32], ["M9", 1139.484, 195.32], ["M9", 1139.484, 199.32], ["M9", 1219.484, 187.32], ["M9", 1219.484, 191.32], ["M9", 1219.484, 195.32], ["M9", 1219.484, 199.32]]
sources.VSS = [["M9", 56.284, 15.48], ["M9", 56.284, 19.48], ["M9", 56.284, 23.48], ["M9", 56.284, 27.48], ["M9", 136.284, 15.48], ["M9", 136.284, 19.48], ["M9", 136.284, 23.48], ["M9", 136.284, 27.48], ["M9", 216.284, 15.48], ["M9", 216.284, 19.48], ["M9", 216.284, 23.48], ["M9", 216.284, 27.48], ["M9", 296.284, 15.48], ["M9", 296.284, 19.48], ["M9", 296.284, 23.48], ["M9", 296.284, 27.48], ["M9", 376.284, 15.48], ["M9", 376.284, 19.48], ["M9", 376.284, 23.48], ["M9", 376.284, 27.48], ["M9", 456.284, 15.48], ["M9", 456.284, 19.48], ["M9", 456.284, 23.48], ["M9", 456.284, 27.48], ["M9", 536.284, 15.48], ["M9", 536.284, 19.48], ["M9", 536.284, 23.48], ["M9", 536.284, 27.48], ["M9", 616.284, 15.48], ["M9", 616.284, 19.48], ["M9", 616.284, 23.48], ["M9", 616.284, 27.48], ["M9", 696.284, 15.48], ["M9", 696.284, 19.48], ["M9", 696.284, 23.48], ["M9", 696.284, 27.48], ["M9", 776.284, 15.48], ["M9", 776.284, 19.48], ["M9", 776.284, 23.48], ["M9", 776.284, 27.48], ["M9", 856.284, 15.48], ["M9", 856.284, 19.48], ["M9", 856.284, 23.48], ["M9", 856.284, 27.48], ["M9", 936.284, 15.48], ["M9", 936.284, 19.48], ["M9", 936.284, 23.48], ["M9", 936.284, 27.48], ["M9", 1016.284, 15.48], ["M9", 1016.284, 19.48], ["M9", 1016.284, 23.48], ["M9", 1016.284, 27.48], ["M9", 1096.284, 15.48], ["M9", 1096.284, 19.48], ["M9", 1096.284, 23.48], ["M9", 1096.284, 27.48], ["M9", 1176.284, 15.48], ["M9", 1176.284, 19.48], ["M9", 1176.284, 23.48], ["M9", 1176.284, 27.48], ["M9", 1256.284, 15.48], ["M9", 1256.284, 19.48], ["M9", 1256.284, 23.48], ["M9", 1256.284, 27.48], ["M9", 16.284, 58.44], ["M9", 16.284, 62.44], ["M9", 16.284, 66.44], ["M9", 16.284, 70.44], ["M9", 96.284, 58.44], ["M9", 96.284, 62.44], ["M9", 96.284, 66.44], ["M9", 96.284, 70.44], ["M9", 176.284, 58.44], ["M9", 176.284, 62.44], ["M9", 176.284, 66.44], ["M9", 176.284, 70.44], ["M9", 256.284, 58.44], ["M9", 256.284, 62.44], ["M9", 256.284, 66.44], ["M9", 256.284, 70.44], ["M9", 336.284, 58.44], ["M9", 336.284, 62.44], ["M9", 336.284, 66.44], ["M9", 336.284, 70.44], ["M9", 416.284, 58.44], ["M9", 416.284, 62.44], ["M9", 416.284, 66.44], ["M9", 416.284, 70.44], ["M9", 496.284, 58.44], ["M9", 496.284, 62.44], ["M9", 496.284, 66.44], ["M9", 496.284, 70.44], ["M9", 576.284, 58.44], ["M9", 576.284, 62.44], ["M9", 576.284, 66.44], ["M9", 576.284, 70.44], ["M9", 656.284, 58.44], ["M9", 656.284, 62.44], ["M9", 656.284, 66.44], ["M9", 656.284, 70.44], ["M9", 736.284, 58.44], ["M9", 736.284, 62.44], ["M9", 736.284, 66.44], ["M9", 736.284, 70.44], ["M9", 816.284, 58.44], ["M9", 816.284, 62.44], ["M9", 816.284, 66.44], ["M9", 816.284, 70.44], ["M9", 896.284, 58.44], ["M9", 896.284, 62.44], ["M9", 896.284, 66.44], ["M9", 896.284, 70.44], ["M9", 976.284, 58.44], ["M9", 976.284, 62.44], ["M9", 976.284, 66.44], ["M9", 976.284, 70.44], ["M9", 1056.284, 58.44], ["M9", 1056.284, 62.44], ["M9", 1056.284, 66.44], ["M9", 1056.284, 70.44], ["M9", 1136.284, 58.44], ["M9", 1136.284, 62.44], ["M9", 1136.284, 66.44], ["M9", 1136.284, 70.44], ["M9", 1216.284, 58.44], ["M9", 1216.284, 62.44], ["M9", 1216.284, 66.44], ["M9", 1216.284, 70.44], ["M9", 56.284, 101.4], ["M9", 56.284, 105.4], ["M9", 56.284, 109.4], ["M9", 56.284, 113.4], ["M9", 136.284, 101.4], ["M9", 136.284, 105.4], ["M9", 136.284, 109.4], ["M9", 136.284, 113.4], ["M9", 216.284, 101.4], ["M9", 216.284, 105.4], ["M9", 216.284, 109.4], ["M9", 216.284, 113.4], ["M9", 296.284, 101.4], ["M9", 296.284, 105.4], ["M9", 296.284, 109.4], ["M9", 296.284, 113.4], ["M9", 376.284, 101.4], ["M9", 376.284, 105.4], ["M9", 376.284, 109.4], ["M9", 376.284, 113.4], ["M9", 456.284, 101.4], ["M9", 456.284, 105.4], ["M9", 456.284, 109.4], ["M9", 456.284, 113.4], ["M9", 536.284, 101.4], ["M9", 536.284, 105.4], ["M9", 536.284, 109.4], ["M9", 536.284, 113.4], ["M9", 696.284, 101.4], ["M9", 696.284, 105.4], ["M9", 696.284, 109.4], ["M9", 696.284, 113.4], ["M9", 776.284, 101.4], ["M9", 776.284, 105.4], ["M9", 776.284, 109.4], ["M9", 776.284, 113.4], ["M9", 856.284, 101.4], ["M9", 856.284, 105.4], ["M9", 856.284, 109.4], ["M9", 856.284, 113.4], ["M9", 936.284, 101.4], ["M9", 936.284, 105.4], ["M9", 936.284, 109.4], ["M9", 936.284, 113.4], ["M9", 1016.284, 101.4], ["M9", 1016.284, 105.4], ["M9", 1016.284, 109.4], ["M9", 1016.284, 113.4], ["M9", 1096.284, 101.4], ["M9", 1096.284, 105.4], ["M9", 1096.284, 109.4], ["M9", 1096.284, 113.4], ["M9", 1176.284, 101.4], ["M9", 1176.284, 105.4], ["M9", 1176.284, 109.4], ["M9", 1176.284, 113.4], ["M9", 1256.284, 101.4], ["M9", 1256.284, 105.4], ["M9", 1256.284, 109.4], ["M9", 1256.284, 113.4], ["M9", 16.284, 144.36], ["M9", 16.284, 148.36], ["M9", 16.284, 152.36], ["M9", 16.284, 156.36], ["M9", 96.284, 144.36], ["M9", 96.284, 148.36], ["M9", 96.284, 152.36], ["M9", 96.284, 156.36], ["M9", 176.284, 144.36], ["M9", 176.284, 148.36], ["M9", 176.284, 152.36], ["M9", 176.284, 156.36], ["M9", 256.284, 144.36], ["M9", 256.284, 148.36], ["M9", 256.284, 152.36], ["M9", 256.284, 156.36], ["M9", 336.284, 144.36], ["M9", 336.284, 148.36], ["M9", 336.284, 152.36], ["M9", 336.284, 156.36], ["M9", 416.284, 144.36], ["M9", 416.284, 148.36], ["M9", 416.284, 152.36], ["M9", 416.284, 156.36], ["M9", 496.284, 144.36], ["M9", 496.284, 148.36], ["M9", 496.284, 152.36], ["M9", 496.284, 156.36], ["M9", 576.284, 144.36], ["M9", 576.284, 148.36], ["M9", 576.284, 152.36], ["M9", 576.284, 156.36], ["M9", 656.284, 144.36], ["M9", 656.284, 148.36], ["M9", 656.284, 152.36], ["M9", 656.284, 156.36], ["M9", 736.284, 144.36], ["M9", 736.284, 148.36], ["M9", 736.284, 152.36], ["M9", 736.284, 156.36], ["M9", 816.284, 144.36], ["M9", 816.284, 148.36], ["M9", 816.284, 152.36], ["M9", 816.284, 156.36], ["M9", 896.284, 144.36], ["M9", 896.284, 148.36], ["M9", 896.284, 152.36], ["M9", 896.284, 156.36], ["M9", 976.284, 144.36], ["M9", 976.284, 148.36], ["M9", 976.284, 152.36], ["M9", 976.284, 156.36], ["M9", 1056.284, 144.36], ["M9", 1056.284, 148.36], ["M9", 1056.284, 152.36], ["M9", 1056.284, 156.36], ["M9", 1136.284, 144.36], ["M9", 1136.284, 148.36], ["M9", 1136.284, 152.36], ["M9", 1136.284, 156.36], ["M9", 1216.284, 144.36], ["M9", 1216.284, 148.36], ["M9", 1216.284, 152.36], ["M9", 1216.284, 156.36], ["M9", 56.284, 187.32], ["M9", 56.284, 191.32], ["M9", 56.284, 195.32], ["M9", 56.284, 199.32], ["M9", 136.284, 187.32], ["M9", 136.284, 191.32], ["M9", 136.284, 195.32], ["M9", 136.284, 199.32], ["M9", 216.284, 187.32], ["M9", 216.284, 191.32], ["M9", 216.284, 195.32], ["M9", 216.284, 199.32], ["M9", 296.284, 187.32], ["M9", 296.284, 191.32], ["M9", 296.284, 195.32], ["M9", 296.284, 199.32], ["M9", 376.284, 187.32], ["M9", 376.284, 191.32], ["M9", 376.284, 195.32], ["M9", 376.284, 199.32], ["M9", 456.284, 187.32], ["M9", 456.284, 191.32], ["M9", 456.284, 195.32], ["M9", 456.284, 199.32], ["M9", 536.284, 187.32], ["M9", 536.284, 191.32], ["M9", 536.284, 195.32], ["M9", 536.284, 199.32], ["M9", 616.284, 187.32], ["M9", 616.284, 191.32], ["M9", 616.284, 195.32], ["M9", 616.284, 199.32], ["M9", 696.284, 187.32], ["M9", 696.284, 191.32], ["M9", 696.284, 195.32], ["M9", 696.284, 199.32], ["M9", 776.284, 187.32], ["M9", 776.284, 191.32], ["M9", 776.284, 195.32], ["M9", 776.284, 199.32], ["M9", 856.284, 187.32], ["M9", 856.284, 191.32], ["M9", 856.284, 195.32], ["M9", 856.284, 199.32], ["M9", 936.284, 187.32], ["M9", 936.284, 191.32], ["M9", 936.284, 195.32], ["M9", 936.284, 199.32], ["M9", 1016.284, 187.32], ["M9", 1016.284, 191.32], ["M9", 1016.284, 195.32], ["M9", 1016.284, 199.32], ["M9", 1096.284, 187.32], ["M9", 1096.284, 191.32], ["M9", 1096.284, 195.32], ["M9", 1096.284, 199.32], ["M9", 1176.284, 187.32], ["M9", 1176.284, 191.32], ["M9", 1176.284, 195.32], ["M9", 1176.284, 199.32], ["M9", 1256.284, 187.32], ["M9", 1256.284, 191.32], ["M9", 1256.284, 195.32], ["M9", 1256.284, 199.32]]
sources.VDD_SENSE = [["M9", 641.92, 105.4], ["M9", 641.92, 109.4], ["M9", 649.92, 105.4], ["M9", 649.92, 109.4]]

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
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
