include = "signoff/narwhal_hst.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/results/ihp-sg13g2/narwhal_hst/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/narwhal_hst/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/narwhal_hst/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
