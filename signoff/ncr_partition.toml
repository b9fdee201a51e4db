include = "signoff/ncr_partition.limits.toml"
design = "designs/ncr_partition.json"

[files]
synth = "build/ncr_partition/synth.v"
odb = "build/ncr_partition/final.odb"
gds = "build/ncr_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncr_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncr_partition/shift.sdc"]

# Port budgets, the project's own. The partition meets the top's register slices on its pin
# edge, and each side of such a path gets 40% of the clock period. The configuration comes from
# registers on s_axi_aclk, whose edges may lead clk by 0.3 ns at the block's ports.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.3, 3.778]

[[timing.port]]
name = "partition_id*"
modes = ["func"]
input_ns = [-0.3, 3.778]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The platform folder's copy of this Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, so the
# kit's own views are named, as the flow reads them.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the flow swaps every flip-flop for its scan twin at the floorplan and stitches the chains after placement"
