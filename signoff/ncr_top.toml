include = "signoff/ncr_top.limits.toml"
design = "designs/ncr_top.json"

[vars]
partition = "build/ncr_partition/views"

[files]
synth = "build/ncr_top/synth.v"
odb = "build/ncr_top/final.odb"
gds = "build/ncr_top/final.gds"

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
gds = "build/ncr_partition/final.gds"
lib = { slow = "$partition/ncr_partition_slow.lib", typical = "$partition/ncr_partition_typ.lib", fast = "$partition/ncr_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"
