include = "signoff/ncr_top.limits.toml"
design = "designs/ncr_top.json"
patience = 4

[vars]
partition = "build/ncr_partition/views"
# The top's build folder; a run on another layout of the top names it with -D layout=FOLDER.
layout = "build/ncr_top"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncr_top/shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_ready"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "stub_ready"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.33]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ncr_partition"
lef = "$partition/ncr_partition.lef"
gds = "$partition/ncr_partition.gds"
lib = { slow = "$partition/ncr_partition_slow.lib", typical = "$partition/ncr_partition_typ.lib", fast = "$partition/ncr_partition_fast.lib" }
# The partition's own whole run, which make signoff writes there.
report = "build/signoff-partition/report.json"

# CLOCK-DOMAIN CROSSINGS
# link_clk is asynchronous to clk and meets it only in the link FIFOs. clk and s_axi_aclk are
# related and timed together.
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_fifo.g_pointer_sync[*].u_read_sync.data_in", "g_link[*].u_fifo.g_pointer_sync[*].u_write_sync.data_in", "g_link[*].u_fifo.clear_request", "g_link[*].u_fifo.clear_ack"]
reason = "Gray pointers of the link FIFOs and the two halves of their clear handshake, each through ncr_sync"

[[crossing]]
scheme = "qualified"
from = ["g_link*u_fifo*entry_word*"]
reason = "FIFO words, read into the head register only once the synchronized write pointer shows them written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["link_data[19]", "link_data[20]", "link_data[21]", "link_data[22]", "link_data[23]", "link_data[24]", "link_data[25]", "link_data[26]", "link_data[27]", "link_data[28]", "link_data[29]", "link_data[30]", "link_data[31]", "link_data[51]", "link_data[52]", "link_data[53]", "link_data[54]", "link_data[55]", "link_data[56]", "link_data[57]", "link_data[58]", "link_data[59]", "link_data[60]", "link_data[61]", "link_data[62]", "link_data[63]", "link_data[83]", "link_data[84]", "link_data[85]", "link_data[86]", "link_data[87]", "link_data[88]", "link_data[89]", "link_data[90]", "link_data[91]", "link_data[92]", "link_data[93]", "link_data[94]", "link_data[95]", "link_data[115]", "link_data[116]", "link_data[117]", "link_data[118]", "link_data[119]", "link_data[120]", "link_data[121]", "link_data[122]", "link_data[123]", "link_data[124]", "link_data[125]", "link_data[126]", "link_data[127]", "link_data[147]", "link_data[148]", "link_data[149]", "link_data[150]", "link_data[151]", "link_data[152]", "link_data[153]", "link_data[154]", "link_data[155]", "link_data[156]", "link_data[157]", "link_data[158]", "link_data[159]", "link_data[179]", "link_data[180]", "link_data[181]", "link_data[182]", "link_data[183]", "link_data[184]", "link_data[185]", "link_data[186]", "link_data[187]", "link_data[188]", "link_data[189]", "link_data[190]", "link_data[191]", "link_data[211]", "link_data[212]", "link_data[213]", "link_data[214]", "link_data[215]", "link_data[216]", "link_data[217]", "link_data[218]", "link_data[219]", "link_data[220]", "link_data[221]", "link_data[222]", "link_data[223]", "link_data[243]", "link_data[244]", "link_data[245]", "link_data[246]", "link_data[247]", "link_data[248]", "link_data[249]", "link_data[250]", "link_data[251]", "link_data[252]", "link_data[253]", "link_data[254]", "link_data[255]", "link_data[275]", "link_data[276]", "link_data[277]", "link_data[278]", "link_data[279]", "link_data[280]", "link_data[281]", "link_data[282]", "link_data[283]", "link_data[284]", "link_data[285]", "link_data[286]", "link_data[287]", "link_data[307]", "link_data[308]", "link_data[309]", "link_data[310]", "link_data[311]", "link_data[312]", "link_data[313]", "link_data[314]", "link_data[315]", "link_data[316]", "link_data[317]", "link_data[318]", "link_data[319]", "link_data[339]", "link_data[340]", "link_data[341]", "link_data[342]", "link_data[343]", "link_data[344]", "link_data[345]", "link_data[346]", "link_data[347]", "link_data[348]", "link_data[349]", "link_data[350]", "link_data[351]", "link_data[371]", "link_data[372]", "link_data[373]", "link_data[374]", "link_data[375]", "link_data[376]", "link_data[377]", "link_data[378]", "link_data[379]", "link_data[380]", "link_data[381]", "link_data[382]", "link_data[383]"]
reason = "bits 31:19 of each link word are reserved and ignored, as the interface note states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are word aligned, and address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY (0) or SLVERR (2), so bit 0 is always 0"

# POWER FEED
# The chip's TopMetal2 straps run across ours with each net every 200 um, VDD at y = 100 um +
# 200 um k and VSS 100 um above it, so every TopMetal1 strap of the net is fed where such a
# strap crosses it. Sign-off takes feed points on the top's own wires only, so the partitions'
# straps, which are a hardened block's pins here, are fed in their own run and draw from the
# top's straps in line with them. The two lists are generated: make
# top-feed-points writes them from the power grid into build/ncr_top/feed_points.toml.
[power]
sources.VDD = [
    ["TopMetal1", 1036.80, 1300.00],
    ["TopMetal1", 1036.80, 1500.00],
    ["TopMetal1", 1113.60, 1300.00],
    ["TopMetal1", 1113.60, 1500.00],
    ["TopMetal1", 115.20, 1300.00],
    ["TopMetal1", 115.20, 1500.00],
    ["TopMetal1", 1190.40, 1300.00],
    ["TopMetal1", 1190.40, 1500.00],
    ["TopMetal1", 1267.20, 1300.00],
    ["TopMetal1", 1267.20, 1500.00],
    ["TopMetal1", 1344.00, 1300.00],
    ["TopMetal1", 1344.00, 1500.00],
    ["TopMetal1", 1420.80, 1300.00],
    ["TopMetal1", 1420.80, 1500.00],
    ["TopMetal1", 1497.60, 1300.00],
    ["TopMetal1", 1497.60, 1500.00],
    ["TopMetal1", 1574.40, 1300.00],
    ["TopMetal1", 1574.40, 1500.00],
    ["TopMetal1", 1651.20, 1300.00],
    ["TopMetal1", 1651.20, 1500.00],
    ["TopMetal1", 1651.20, 1700.00],
    ["TopMetal1", 1651.20, 1900.00],
    ["TopMetal1", 1651.20, 2100.00],
    ["TopMetal1", 1651.20, 2300.00],
    ["TopMetal1", 1651.20, 2500.00],
    ["TopMetal1", 1651.20, 2700.00],
    ["TopMetal1", 1728.00, 1300.00],
    ["TopMetal1", 1728.00, 1500.00],
    ["TopMetal1", 1728.00, 1700.00],
    ["TopMetal1", 1728.00, 1900.00],
    ["TopMetal1", 1728.00, 2100.00],
    ["TopMetal1", 1728.00, 2300.00],
    ["TopMetal1", 1728.00, 2500.00],
    ["TopMetal1", 1728.00, 2700.00],
    ["TopMetal1", 1804.80, 1300.00],
    ["TopMetal1", 1804.80, 1500.00],
    ["TopMetal1", 1804.80, 1700.00],
    ["TopMetal1", 1804.80, 1900.00],
    ["TopMetal1", 1804.80, 2100.00],
    ["TopMetal1", 1804.80, 2300.00],
    ["TopMetal1", 1804.80, 2500.00],
    ["TopMetal1", 1804.80, 2700.00],
    ["TopMetal1", 1881.60, 1300.00],
    ["TopMetal1", 1881.60, 1500.00],
    ["TopMetal1", 1881.60, 1700.00],
    ["TopMetal1", 1881.60, 1900.00],
    ["TopMetal1", 1881.60, 2100.00],
    ["TopMetal1", 1881.60, 2300.00],
    ["TopMetal1", 1881.60, 2500.00],
    ["TopMetal1", 1881.60, 2700.00],
    ["TopMetal1", 192.00, 1300.00],
    ["TopMetal1", 192.00, 1500.00],
    ["TopMetal1", 1958.40, 1300.00],
    ["TopMetal1", 1958.40, 1500.00],
    ["TopMetal1", 1958.40, 1700.00],
    ["TopMetal1", 1958.40, 1900.00],
    ["TopMetal1", 1958.40, 2100.00],
    ["TopMetal1", 1958.40, 2300.00],
    ["TopMetal1", 1958.40, 2500.00],
    ["TopMetal1", 1958.40, 2700.00],
    ["TopMetal1", 2035.20, 1300.00],
    ["TopMetal1", 2035.20, 1500.00],
    ["TopMetal1", 2035.20, 1700.00],
    ["TopMetal1", 2035.20, 1900.00],
    ["TopMetal1", 2035.20, 2100.00],
    ["TopMetal1", 2035.20, 2300.00],
    ["TopMetal1", 2035.20, 2500.00],
    ["TopMetal1", 2035.20, 2700.00],
    ["TopMetal1", 2112.00, 1300.00],
    ["TopMetal1", 2112.00, 1500.00],
    ["TopMetal1", 2112.00, 1700.00],
    ["TopMetal1", 2112.00, 1900.00],
    ["TopMetal1", 2112.00, 2100.00],
    ["TopMetal1", 2112.00, 2300.00],
    ["TopMetal1", 2112.00, 2500.00],
    ["TopMetal1", 2112.00, 2700.00],
    ["TopMetal1", 2188.80, 1300.00],
    ["TopMetal1", 2188.80, 1500.00],
    ["TopMetal1", 2188.80, 1700.00],
    ["TopMetal1", 2188.80, 1900.00],
    ["TopMetal1", 2188.80, 2100.00],
    ["TopMetal1", 2188.80, 2300.00],
    ["TopMetal1", 2188.80, 2500.00],
    ["TopMetal1", 2188.80, 2700.00],
    ["TopMetal1", 2265.60, 1300.00],
    ["TopMetal1", 2265.60, 1500.00],
    ["TopMetal1", 2265.60, 1700.00],
    ["TopMetal1", 2265.60, 1900.00],
    ["TopMetal1", 2265.60, 2100.00],
    ["TopMetal1", 2265.60, 2300.00],
    ["TopMetal1", 2265.60, 2500.00],
    ["TopMetal1", 2265.60, 2700.00],
    ["TopMetal1", 2342.40, 1300.00],
    ["TopMetal1", 2342.40, 1500.00],
    ["TopMetal1", 2342.40, 1700.00],
    ["TopMetal1", 2342.40, 1900.00],
    ["TopMetal1", 2342.40, 2100.00],
    ["TopMetal1", 2342.40, 2300.00],
    ["TopMetal1", 2342.40, 2500.00],
    ["TopMetal1", 2342.40, 2700.00],
    ["TopMetal1", 2419.20, 1300.00],
    ["TopMetal1", 2419.20, 1500.00],
    ["TopMetal1", 2419.20, 1700.00],
    ["TopMetal1", 2419.20, 1900.00],
    ["TopMetal1", 2419.20, 2100.00],
    ["TopMetal1", 2419.20, 2300.00],
    ["TopMetal1", 2419.20, 2500.00],
    ["TopMetal1", 2419.20, 2700.00],
    ["TopMetal1", 2496.00, 1300.00],
    ["TopMetal1", 2496.00, 1500.00],
    ["TopMetal1", 2496.00, 1700.00],
    ["TopMetal1", 2496.00, 1900.00],
    ["TopMetal1", 2496.00, 2100.00],
    ["TopMetal1", 2496.00, 2300.00],
    ["TopMetal1", 2496.00, 2500.00],
    ["TopMetal1", 2496.00, 2700.00],
    ["TopMetal1", 2572.80, 1300.00],
    ["TopMetal1", 2572.80, 1500.00],
    ["TopMetal1", 2572.80, 1700.00],
    ["TopMetal1", 2572.80, 1900.00],
    ["TopMetal1", 2572.80, 2100.00],
    ["TopMetal1", 2572.80, 2300.00],
    ["TopMetal1", 2572.80, 2500.00],
    ["TopMetal1", 2572.80, 2700.00],
    ["TopMetal1", 2649.60, 1300.00],
    ["TopMetal1", 2649.60, 1500.00],
    ["TopMetal1", 2649.60, 1700.00],
    ["TopMetal1", 2649.60, 1900.00],
    ["TopMetal1", 2649.60, 2100.00],
    ["TopMetal1", 2649.60, 2300.00],
    ["TopMetal1", 2649.60, 2500.00],
    ["TopMetal1", 2649.60, 2700.00],
    ["TopMetal1", 268.80, 1300.00],
    ["TopMetal1", 268.80, 1500.00],
    ["TopMetal1", 2726.40, 1300.00],
    ["TopMetal1", 2726.40, 1500.00],
    ["TopMetal1", 2726.40, 1700.00],
    ["TopMetal1", 2726.40, 1900.00],
    ["TopMetal1", 2726.40, 2100.00],
    ["TopMetal1", 2726.40, 2300.00],
    ["TopMetal1", 2726.40, 2500.00],
    ["TopMetal1", 2726.40, 2700.00],
    ["TopMetal1", 2803.20, 1300.00],
    ["TopMetal1", 2803.20, 1500.00],
    ["TopMetal1", 2803.20, 1700.00],
    ["TopMetal1", 2803.20, 1900.00],
    ["TopMetal1", 2803.20, 2100.00],
    ["TopMetal1", 2803.20, 2300.00],
    ["TopMetal1", 2803.20, 2500.00],
    ["TopMetal1", 2803.20, 2700.00],
    ["TopMetal1", 2880.00, 1300.00],
    ["TopMetal1", 2956.80, 1300.00],
    ["TopMetal1", 3033.60, 1300.00],
    ["TopMetal1", 3110.40, 1300.00],
    ["TopMetal1", 3187.20, 1300.00],
    ["TopMetal1", 3264.00, 1300.00],
    ["TopMetal1", 3340.80, 1300.00],
    ["TopMetal1", 3417.60, 1300.00],
    ["TopMetal1", 345.60, 1300.00],
    ["TopMetal1", 345.60, 1500.00],
    ["TopMetal1", 3494.40, 1300.00],
    ["TopMetal1", 3571.20, 1300.00],
    ["TopMetal1", 3648.00, 1300.00],
    ["TopMetal1", 3724.80, 1300.00],
    ["TopMetal1", 38.40, 1300.00],
    ["TopMetal1", 38.40, 1500.00],
    ["TopMetal1", 3801.60, 1300.00],
    ["TopMetal1", 3878.40, 1300.00],
    ["TopMetal1", 3955.20, 1300.00],
    ["TopMetal1", 4032.00, 1300.00],
    ["TopMetal1", 4108.80, 1300.00],
    ["TopMetal1", 4185.60, 1300.00],
    ["TopMetal1", 422.40, 1300.00],
    ["TopMetal1", 422.40, 1500.00],
    ["TopMetal1", 4262.40, 1300.00],
    ["TopMetal1", 4339.20, 1300.00],
    ["TopMetal1", 4416.00, 1300.00],
    ["TopMetal1", 4492.80, 1300.00],
    ["TopMetal1", 4569.60, 1300.00],
    ["TopMetal1", 4646.40, 1300.00],
    ["TopMetal1", 4723.20, 1300.00],
    ["TopMetal1", 4800.00, 1300.00],
    ["TopMetal1", 4876.80, 100.00],
    ["TopMetal1", 4876.80, 1100.00],
    ["TopMetal1", 4876.80, 1300.00],
    ["TopMetal1", 4876.80, 300.00],
    ["TopMetal1", 4876.80, 500.00],
    ["TopMetal1", 4876.80, 700.00],
    ["TopMetal1", 4876.80, 900.00],
    ["TopMetal1", 4953.60, 100.00],
    ["TopMetal1", 4953.60, 1100.00],
    ["TopMetal1", 4953.60, 1300.00],
    ["TopMetal1", 4953.60, 300.00],
    ["TopMetal1", 4953.60, 500.00],
    ["TopMetal1", 4953.60, 700.00],
    ["TopMetal1", 4953.60, 900.00],
    ["TopMetal1", 499.20, 1300.00],
    ["TopMetal1", 499.20, 1500.00],
    ["TopMetal1", 5030.40, 100.00],
    ["TopMetal1", 5030.40, 1100.00],
    ["TopMetal1", 5030.40, 1300.00],
    ["TopMetal1", 5030.40, 300.00],
    ["TopMetal1", 5030.40, 500.00],
    ["TopMetal1", 5030.40, 700.00],
    ["TopMetal1", 5030.40, 900.00],
    ["TopMetal1", 5107.20, 100.00],
    ["TopMetal1", 5107.20, 1100.00],
    ["TopMetal1", 5107.20, 1300.00],
    ["TopMetal1", 5107.20, 300.00],
    ["TopMetal1", 5107.20, 500.00],
    ["TopMetal1", 5107.20, 700.00],
    ["TopMetal1", 5107.20, 900.00],
    ["TopMetal1", 5184.00, 100.00],
    ["TopMetal1", 5184.00, 1100.00],
    ["TopMetal1", 5184.00, 1300.00],
    ["TopMetal1", 5184.00, 300.00],
    ["TopMetal1", 5184.00, 500.00],
    ["TopMetal1", 5184.00, 700.00],
    ["TopMetal1", 5184.00, 900.00],
    ["TopMetal1", 5260.80, 100.00],
    ["TopMetal1", 5260.80, 1100.00],
    ["TopMetal1", 5260.80, 1300.00],
    ["TopMetal1", 5260.80, 300.00],
    ["TopMetal1", 5260.80, 500.00],
    ["TopMetal1", 5260.80, 700.00],
    ["TopMetal1", 5260.80, 900.00],
    ["TopMetal1", 5337.60, 100.00],
    ["TopMetal1", 5337.60, 1100.00],
    ["TopMetal1", 5337.60, 1300.00],
    ["TopMetal1", 5337.60, 300.00],
    ["TopMetal1", 5337.60, 500.00],
    ["TopMetal1", 5337.60, 700.00],
    ["TopMetal1", 5337.60, 900.00],
    ["TopMetal1", 5414.40, 100.00],
    ["TopMetal1", 5414.40, 1100.00],
    ["TopMetal1", 5414.40, 1300.00],
    ["TopMetal1", 5414.40, 300.00],
    ["TopMetal1", 5414.40, 500.00],
    ["TopMetal1", 5414.40, 700.00],
    ["TopMetal1", 5414.40, 900.00],
    ["TopMetal1", 5491.20, 100.00],
    ["TopMetal1", 5491.20, 1100.00],
    ["TopMetal1", 5491.20, 1300.00],
    ["TopMetal1", 5491.20, 300.00],
    ["TopMetal1", 5491.20, 500.00],
    ["TopMetal1", 5491.20, 700.00],
    ["TopMetal1", 5491.20, 900.00],
    ["TopMetal1", 5568.00, 100.00],
    ["TopMetal1", 5568.00, 1100.00],
    ["TopMetal1", 5568.00, 1300.00],
    ["TopMetal1", 5568.00, 300.00],
    ["TopMetal1", 5568.00, 500.00],
    ["TopMetal1", 5568.00, 700.00],
    ["TopMetal1", 5568.00, 900.00],
    ["TopMetal1", 576.00, 1300.00],
    ["TopMetal1", 576.00, 1500.00],
    ["TopMetal1", 652.80, 1300.00],
    ["TopMetal1", 652.80, 1500.00],
    ["TopMetal1", 729.60, 1300.00],
    ["TopMetal1", 729.60, 1500.00],
    ["TopMetal1", 806.40, 1300.00],
    ["TopMetal1", 806.40, 1500.00],
    ["TopMetal1", 883.20, 1300.00],
    ["TopMetal1", 883.20, 1500.00],
    ["TopMetal1", 960.00, 1300.00],
    ["TopMetal1", 960.00, 1500.00],
]
sources.VSS = [
    ["TopMetal1", 1075.20, 1200.00],
    ["TopMetal1", 1075.20, 1400.00],
    ["TopMetal1", 1075.20, 1600.00],
    ["TopMetal1", 1152.00, 1200.00],
    ["TopMetal1", 1152.00, 1400.00],
    ["TopMetal1", 1152.00, 1600.00],
    ["TopMetal1", 1228.80, 1200.00],
    ["TopMetal1", 1228.80, 1400.00],
    ["TopMetal1", 1228.80, 1600.00],
    ["TopMetal1", 1305.60, 1200.00],
    ["TopMetal1", 1305.60, 1400.00],
    ["TopMetal1", 1305.60, 1600.00],
    ["TopMetal1", 1382.40, 1200.00],
    ["TopMetal1", 1382.40, 1400.00],
    ["TopMetal1", 1382.40, 1600.00],
    ["TopMetal1", 1459.20, 1200.00],
    ["TopMetal1", 1459.20, 1400.00],
    ["TopMetal1", 1459.20, 1600.00],
    ["TopMetal1", 153.60, 1200.00],
    ["TopMetal1", 153.60, 1400.00],
    ["TopMetal1", 153.60, 1600.00],
    ["TopMetal1", 1536.00, 1200.00],
    ["TopMetal1", 1536.00, 1400.00],
    ["TopMetal1", 1536.00, 1600.00],
    ["TopMetal1", 1612.80, 0.00],
    ["TopMetal1", 1612.80, 1000.00],
    ["TopMetal1", 1612.80, 1200.00],
    ["TopMetal1", 1612.80, 1400.00],
    ["TopMetal1", 1612.80, 1600.00],
    ["TopMetal1", 1612.80, 1800.00],
    ["TopMetal1", 1612.80, 200.00],
    ["TopMetal1", 1612.80, 2000.00],
    ["TopMetal1", 1612.80, 2200.00],
    ["TopMetal1", 1612.80, 2400.00],
    ["TopMetal1", 1612.80, 2600.00],
    ["TopMetal1", 1612.80, 2800.00],
    ["TopMetal1", 1612.80, 400.00],
    ["TopMetal1", 1612.80, 600.00],
    ["TopMetal1", 1612.80, 800.00],
    ["TopMetal1", 1689.60, 1200.00],
    ["TopMetal1", 1689.60, 1400.00],
    ["TopMetal1", 1689.60, 1600.00],
    ["TopMetal1", 1689.60, 1800.00],
    ["TopMetal1", 1689.60, 2000.00],
    ["TopMetal1", 1689.60, 2200.00],
    ["TopMetal1", 1689.60, 2400.00],
    ["TopMetal1", 1689.60, 2600.00],
    ["TopMetal1", 1689.60, 2800.00],
    ["TopMetal1", 1766.40, 1200.00],
    ["TopMetal1", 1766.40, 1400.00],
    ["TopMetal1", 1766.40, 1600.00],
    ["TopMetal1", 1766.40, 1800.00],
    ["TopMetal1", 1766.40, 2000.00],
    ["TopMetal1", 1766.40, 2200.00],
    ["TopMetal1", 1766.40, 2400.00],
    ["TopMetal1", 1766.40, 2600.00],
    ["TopMetal1", 1766.40, 2800.00],
    ["TopMetal1", 1843.20, 1200.00],
    ["TopMetal1", 1843.20, 1400.00],
    ["TopMetal1", 1843.20, 1600.00],
    ["TopMetal1", 1843.20, 1800.00],
    ["TopMetal1", 1843.20, 2000.00],
    ["TopMetal1", 1843.20, 2200.00],
    ["TopMetal1", 1843.20, 2400.00],
    ["TopMetal1", 1843.20, 2600.00],
    ["TopMetal1", 1843.20, 2800.00],
    ["TopMetal1", 1920.00, 1200.00],
    ["TopMetal1", 1920.00, 1400.00],
    ["TopMetal1", 1920.00, 1600.00],
    ["TopMetal1", 1920.00, 1800.00],
    ["TopMetal1", 1920.00, 2000.00],
    ["TopMetal1", 1920.00, 2200.00],
    ["TopMetal1", 1920.00, 2400.00],
    ["TopMetal1", 1920.00, 2600.00],
    ["TopMetal1", 1920.00, 2800.00],
    ["TopMetal1", 1996.80, 1200.00],
    ["TopMetal1", 1996.80, 1400.00],
    ["TopMetal1", 1996.80, 1600.00],
    ["TopMetal1", 1996.80, 1800.00],
    ["TopMetal1", 1996.80, 2000.00],
    ["TopMetal1", 1996.80, 2200.00],
    ["TopMetal1", 1996.80, 2400.00],
    ["TopMetal1", 1996.80, 2600.00],
    ["TopMetal1", 1996.80, 2800.00],
    ["TopMetal1", 2073.60, 1200.00],
    ["TopMetal1", 2073.60, 1400.00],
    ["TopMetal1", 2073.60, 1600.00],
    ["TopMetal1", 2073.60, 1800.00],
    ["TopMetal1", 2073.60, 2000.00],
    ["TopMetal1", 2073.60, 2200.00],
    ["TopMetal1", 2073.60, 2400.00],
    ["TopMetal1", 2073.60, 2600.00],
    ["TopMetal1", 2073.60, 2800.00],
    ["TopMetal1", 2150.40, 1200.00],
    ["TopMetal1", 2150.40, 1400.00],
    ["TopMetal1", 2150.40, 1600.00],
    ["TopMetal1", 2150.40, 1800.00],
    ["TopMetal1", 2150.40, 2000.00],
    ["TopMetal1", 2150.40, 2200.00],
    ["TopMetal1", 2150.40, 2400.00],
    ["TopMetal1", 2150.40, 2600.00],
    ["TopMetal1", 2150.40, 2800.00],
    ["TopMetal1", 2227.20, 1200.00],
    ["TopMetal1", 2227.20, 1400.00],
    ["TopMetal1", 2227.20, 1600.00],
    ["TopMetal1", 2227.20, 1800.00],
    ["TopMetal1", 2227.20, 2000.00],
    ["TopMetal1", 2227.20, 2200.00],
    ["TopMetal1", 2227.20, 2400.00],
    ["TopMetal1", 2227.20, 2600.00],
    ["TopMetal1", 2227.20, 2800.00],
    ["TopMetal1", 230.40, 1200.00],
    ["TopMetal1", 230.40, 1400.00],
    ["TopMetal1", 230.40, 1600.00],
    ["TopMetal1", 2304.00, 1200.00],
    ["TopMetal1", 2304.00, 1400.00],
    ["TopMetal1", 2304.00, 1600.00],
    ["TopMetal1", 2304.00, 1800.00],
    ["TopMetal1", 2304.00, 2000.00],
    ["TopMetal1", 2304.00, 2200.00],
    ["TopMetal1", 2304.00, 2400.00],
    ["TopMetal1", 2304.00, 2600.00],
    ["TopMetal1", 2304.00, 2800.00],
    ["TopMetal1", 2380.80, 1200.00],
    ["TopMetal1", 2380.80, 1400.00],
    ["TopMetal1", 2380.80, 1600.00],
    ["TopMetal1", 2380.80, 1800.00],
    ["TopMetal1", 2380.80, 2000.00],
    ["TopMetal1", 2380.80, 2200.00],
    ["TopMetal1", 2380.80, 2400.00],
    ["TopMetal1", 2380.80, 2600.00],
    ["TopMetal1", 2380.80, 2800.00],
    ["TopMetal1", 2457.60, 1200.00],
    ["TopMetal1", 2457.60, 1400.00],
    ["TopMetal1", 2457.60, 1600.00],
    ["TopMetal1", 2457.60, 1800.00],
    ["TopMetal1", 2457.60, 2000.00],
    ["TopMetal1", 2457.60, 2200.00],
    ["TopMetal1", 2457.60, 2400.00],
    ["TopMetal1", 2457.60, 2600.00],
    ["TopMetal1", 2457.60, 2800.00],
    ["TopMetal1", 2534.40, 1200.00],
    ["TopMetal1", 2534.40, 1400.00],
    ["TopMetal1", 2534.40, 1600.00],
    ["TopMetal1", 2534.40, 1800.00],
    ["TopMetal1", 2534.40, 2000.00],
    ["TopMetal1", 2534.40, 2200.00],
    ["TopMetal1", 2534.40, 2400.00],
    ["TopMetal1", 2534.40, 2600.00],
    ["TopMetal1", 2534.40, 2800.00],
    ["TopMetal1", 2611.20, 1200.00],
    ["TopMetal1", 2611.20, 1400.00],
    ["TopMetal1", 2611.20, 1600.00],
    ["TopMetal1", 2611.20, 1800.00],
    ["TopMetal1", 2611.20, 2000.00],
    ["TopMetal1", 2611.20, 2200.00],
    ["TopMetal1", 2611.20, 2400.00],
    ["TopMetal1", 2611.20, 2600.00],
    ["TopMetal1", 2611.20, 2800.00],
    ["TopMetal1", 2688.00, 1200.00],
    ["TopMetal1", 2688.00, 1400.00],
    ["TopMetal1", 2688.00, 1600.00],
    ["TopMetal1", 2688.00, 1800.00],
    ["TopMetal1", 2688.00, 2000.00],
    ["TopMetal1", 2688.00, 2200.00],
    ["TopMetal1", 2688.00, 2400.00],
    ["TopMetal1", 2688.00, 2600.00],
    ["TopMetal1", 2688.00, 2800.00],
    ["TopMetal1", 2764.80, 1200.00],
    ["TopMetal1", 2764.80, 1400.00],
    ["TopMetal1", 2764.80, 1600.00],
    ["TopMetal1", 2764.80, 1800.00],
    ["TopMetal1", 2764.80, 2000.00],
    ["TopMetal1", 2764.80, 2200.00],
    ["TopMetal1", 2764.80, 2400.00],
    ["TopMetal1", 2764.80, 2600.00],
    ["TopMetal1", 2764.80, 2800.00],
    ["TopMetal1", 2841.60, 1200.00],
    ["TopMetal1", 2841.60, 1400.00],
    ["TopMetal1", 2918.40, 1200.00],
    ["TopMetal1", 2918.40, 1400.00],
    ["TopMetal1", 2995.20, 1200.00],
    ["TopMetal1", 2995.20, 1400.00],
    ["TopMetal1", 307.20, 1200.00],
    ["TopMetal1", 307.20, 1400.00],
    ["TopMetal1", 307.20, 1600.00],
    ["TopMetal1", 3072.00, 1200.00],
    ["TopMetal1", 3072.00, 1400.00],
    ["TopMetal1", 3148.80, 1200.00],
    ["TopMetal1", 3148.80, 1400.00],
    ["TopMetal1", 3225.60, 0.00],
    ["TopMetal1", 3225.60, 1000.00],
    ["TopMetal1", 3225.60, 1200.00],
    ["TopMetal1", 3225.60, 1400.00],
    ["TopMetal1", 3225.60, 200.00],
    ["TopMetal1", 3225.60, 400.00],
    ["TopMetal1", 3225.60, 600.00],
    ["TopMetal1", 3225.60, 800.00],
    ["TopMetal1", 3302.40, 1200.00],
    ["TopMetal1", 3302.40, 1400.00],
    ["TopMetal1", 3379.20, 1200.00],
    ["TopMetal1", 3379.20, 1400.00],
    ["TopMetal1", 3456.00, 1200.00],
    ["TopMetal1", 3456.00, 1400.00],
    ["TopMetal1", 3532.80, 1200.00],
    ["TopMetal1", 3532.80, 1400.00],
    ["TopMetal1", 3609.60, 1200.00],
    ["TopMetal1", 3609.60, 1400.00],
    ["TopMetal1", 3686.40, 1200.00],
    ["TopMetal1", 3686.40, 1400.00],
    ["TopMetal1", 3763.20, 1200.00],
    ["TopMetal1", 3763.20, 1400.00],
    ["TopMetal1", 384.00, 1200.00],
    ["TopMetal1", 384.00, 1400.00],
    ["TopMetal1", 384.00, 1600.00],
    ["TopMetal1", 3840.00, 1200.00],
    ["TopMetal1", 3840.00, 1400.00],
    ["TopMetal1", 3916.80, 1200.00],
    ["TopMetal1", 3916.80, 1400.00],
    ["TopMetal1", 3993.60, 1200.00],
    ["TopMetal1", 3993.60, 1400.00],
    ["TopMetal1", 4070.40, 1200.00],
    ["TopMetal1", 4070.40, 1400.00],
    ["TopMetal1", 4147.20, 1200.00],
    ["TopMetal1", 4147.20, 1400.00],
    ["TopMetal1", 4224.00, 1200.00],
    ["TopMetal1", 4224.00, 1400.00],
    ["TopMetal1", 4300.80, 1200.00],
    ["TopMetal1", 4300.80, 1400.00],
    ["TopMetal1", 4377.60, 1200.00],
    ["TopMetal1", 4377.60, 1400.00],
    ["TopMetal1", 4454.40, 1200.00],
    ["TopMetal1", 4454.40, 1400.00],
    ["TopMetal1", 4531.20, 1200.00],
    ["TopMetal1", 4531.20, 1400.00],
    ["TopMetal1", 460.80, 1200.00],
    ["TopMetal1", 460.80, 1400.00],
    ["TopMetal1", 460.80, 1600.00],
    ["TopMetal1", 4608.00, 1200.00],
    ["TopMetal1", 4608.00, 1400.00],
    ["TopMetal1", 4684.80, 1200.00],
    ["TopMetal1", 4684.80, 1400.00],
    ["TopMetal1", 4761.60, 1200.00],
    ["TopMetal1", 4761.60, 1400.00],
    ["TopMetal1", 4838.40, 0.00],
    ["TopMetal1", 4838.40, 1000.00],
    ["TopMetal1", 4838.40, 1200.00],
    ["TopMetal1", 4838.40, 1400.00],
    ["TopMetal1", 4838.40, 200.00],
    ["TopMetal1", 4838.40, 400.00],
    ["TopMetal1", 4838.40, 600.00],
    ["TopMetal1", 4838.40, 800.00],
    ["TopMetal1", 4915.20, 0.00],
    ["TopMetal1", 4915.20, 1000.00],
    ["TopMetal1", 4915.20, 1200.00],
    ["TopMetal1", 4915.20, 1400.00],
    ["TopMetal1", 4915.20, 200.00],
    ["TopMetal1", 4915.20, 400.00],
    ["TopMetal1", 4915.20, 600.00],
    ["TopMetal1", 4915.20, 800.00],
    ["TopMetal1", 4992.00, 0.00],
    ["TopMetal1", 4992.00, 1000.00],
    ["TopMetal1", 4992.00, 1200.00],
    ["TopMetal1", 4992.00, 1400.00],
    ["TopMetal1", 4992.00, 200.00],
    ["TopMetal1", 4992.00, 400.00],
    ["TopMetal1", 4992.00, 600.00],
    ["TopMetal1", 4992.00, 800.00],
    ["TopMetal1", 5068.80, 0.00],
    ["TopMetal1", 5068.80, 1000.00],
    ["TopMetal1", 5068.80, 1200.00],
    ["TopMetal1", 5068.80, 1400.00],
    ["TopMetal1", 5068.80, 200.00],
    ["TopMetal1", 5068.80, 400.00],
    ["TopMetal1", 5068.80, 600.00],
    ["TopMetal1", 5068.80, 800.00],
    ["TopMetal1", 5145.60, 0.00],
    ["TopMetal1", 5145.60, 1000.00],
    ["TopMetal1", 5145.60, 1200.00],
    ["TopMetal1", 5145.60, 1400.00],
    ["TopMetal1", 5145.60, 200.00],
    ["TopMetal1", 5145.60, 400.00],
    ["TopMetal1", 5145.60, 600.00],
    ["TopMetal1", 5145.60, 800.00],
    ["TopMetal1", 5222.40, 0.00],
    ["TopMetal1", 5222.40, 1000.00],
    ["TopMetal1", 5222.40, 1200.00],
    ["TopMetal1", 5222.40, 1400.00],
    ["TopMetal1", 5222.40, 200.00],
    ["TopMetal1", 5222.40, 400.00],
    ["TopMetal1", 5222.40, 600.00],
    ["TopMetal1", 5222.40, 800.00],
    ["TopMetal1", 5299.20, 0.00],
    ["TopMetal1", 5299.20, 1000.00],
    ["TopMetal1", 5299.20, 1200.00],
    ["TopMetal1", 5299.20, 1400.00],
    ["TopMetal1", 5299.20, 200.00],
    ["TopMetal1", 5299.20, 400.00],
    ["TopMetal1", 5299.20, 600.00],
    ["TopMetal1", 5299.20, 800.00],
    ["TopMetal1", 537.60, 1200.00],
    ["TopMetal1", 537.60, 1400.00],
    ["TopMetal1", 537.60, 1600.00],
    ["TopMetal1", 5376.00, 0.00],
    ["TopMetal1", 5376.00, 1000.00],
    ["TopMetal1", 5376.00, 1200.00],
    ["TopMetal1", 5376.00, 1400.00],
    ["TopMetal1", 5376.00, 200.00],
    ["TopMetal1", 5376.00, 400.00],
    ["TopMetal1", 5376.00, 600.00],
    ["TopMetal1", 5376.00, 800.00],
    ["TopMetal1", 5452.80, 0.00],
    ["TopMetal1", 5452.80, 1000.00],
    ["TopMetal1", 5452.80, 1200.00],
    ["TopMetal1", 5452.80, 1400.00],
    ["TopMetal1", 5452.80, 200.00],
    ["TopMetal1", 5452.80, 400.00],
    ["TopMetal1", 5452.80, 600.00],
    ["TopMetal1", 5452.80, 800.00],
    ["TopMetal1", 5529.60, 0.00],
    ["TopMetal1", 5529.60, 1000.00],
    ["TopMetal1", 5529.60, 1200.00],
    ["TopMetal1", 5529.60, 1400.00],
    ["TopMetal1", 5529.60, 200.00],
    ["TopMetal1", 5529.60, 400.00],
    ["TopMetal1", 5529.60, 600.00],
    ["TopMetal1", 5529.60, 800.00],
    ["TopMetal1", 5606.40, 0.00],
    ["TopMetal1", 5606.40, 1000.00],
    ["TopMetal1", 5606.40, 1200.00],
    ["TopMetal1", 5606.40, 1400.00],
    ["TopMetal1", 5606.40, 200.00],
    ["TopMetal1", 5606.40, 400.00],
    ["TopMetal1", 5606.40, 600.00],
    ["TopMetal1", 5606.40, 800.00],
    ["TopMetal1", 614.40, 1200.00],
    ["TopMetal1", 614.40, 1400.00],
    ["TopMetal1", 614.40, 1600.00],
    ["TopMetal1", 691.20, 1200.00],
    ["TopMetal1", 691.20, 1400.00],
    ["TopMetal1", 691.20, 1600.00],
    ["TopMetal1", 76.80, 1200.00],
    ["TopMetal1", 76.80, 1400.00],
    ["TopMetal1", 76.80, 1600.00],
    ["TopMetal1", 768.00, 1200.00],
    ["TopMetal1", 768.00, 1400.00],
    ["TopMetal1", 768.00, 1600.00],
    ["TopMetal1", 844.80, 1200.00],
    ["TopMetal1", 844.80, 1400.00],
    ["TopMetal1", 844.80, 1600.00],
    ["TopMetal1", 921.60, 1200.00],
    ["TopMetal1", 921.60, 1400.00],
    ["TopMetal1", 921.60, 1600.00],
    ["TopMetal1", 998.40, 1200.00],
    ["TopMetal1", 998.40, 1400.00],
    ["TopMetal1", 998.40, 1600.00],
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"
