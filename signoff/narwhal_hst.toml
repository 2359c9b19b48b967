include = ["signoff/narwhal_hst.limits.toml", "signoff/power_sources.toml", "signoff/narwhal_hst_common.toml"]
design = "design.json"
# About 65,700 cells on a 3.9 mm2 die, so every tool gets four times its usual time.
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO stage routes the variant eco from the base variant's routed database.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/narwhal_hst/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.gds"

# A start held when the core is reset must leave STATUS bit 3 during the reset.
[[fault]]
patch = "tests/faults/status_held_no_reset.patch"
fails = "bench"
