include = "signoff/lpa_top.limits.toml"
design = "design.json"
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/lpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "lpa_phy"
lef = "views/lpa_phy.lef"
lib = { slow = "views/lpa_phy_slow.lib", typical = "views/lpa_phy_typ.lib", fast = "views/lpa_phy_fast.lib" }
model = ["tb/lpa_phy_model.sv"]

[[macro]]
name = "lpa_channel"
lef = "build/lpa_channel/views_final/lpa_channel.lef"
gds = "build/lpa_channel/6_final.gds"
lib = { slow = "build/lpa_channel/views_final/lpa_channel_slow.lib", typical = "build/lpa_channel/views_final/lpa_channel_typ.lib", fast = "build/lpa_channel/views_final/lpa_channel_fast.lib" }

# the PHY's abstract is written by scripts/make_phy_lef.py (make phy-views)
[[rebuilt]]
committed = "views/lpa_phy.lef"
built = "build/views/lpa_phy.lef"

# probe inputs pass straight to the PHY's analog front end
[[timing.analog_port]]
name = ["nand_*"]
reason = "NAND probe inputs go straight to the PHY's analog receivers and are timed inside the PHY"

# scan ports in function mode, and every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after placement"

[files]
synth = "build/lpa_top/1_synth.v"
odb = "build/lpa_top/6_final.odb"
gds = "build/lpa_top/6_final.gds"
