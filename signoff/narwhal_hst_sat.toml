include = ["signoff/narwhal_hst.limits.toml", "signoff/power_sources.toml", "signoff/narwhal_hst_common.toml"]
name = "narwhal_hst-sat"
# Release 1.3: the patched copy of release 1.2 that make eco-copy writes
design = "build/eco/copy/design.json"
# About 65,700 cells on a 3.9 mm2 die, so every tool gets four times its usual time.
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO stage grafts the variant sat onto release 1.2's final database.
[vars]
variant = "sat"

[files]
synth = "build/flow/results/ihp-sg13g2/narwhal_hst/sat/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.gds"

# FROZEN LAYOUT
# The saturation report is grafted onto release 1.2's final database. Its ports, pins, outline, every
# placed cell and the clock tree stay as they were; the new flops join the tree as sinks of existing
# leaves.
[frozen]
start = "build/flow/results/ihp-sg13g2/narwhal_hst/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_bank*/u_coarse/c5_full$_DFF_PN0_",
  "u_cfg_regs/zone_saturated*$_SDFFE_PP0P_",
  "u_cfg_regs/saturated*$_SDFFE_PN0P_",
  "u_cfg_regs/irq_status*5*$_SDFF_PN0_",
  "u_cfg_regs/irq_enable*5*$_DFFE_PN0P_",
]
reason = "the 38 flops that the saturation report adds, each a new sink of an existing clock leaf; the patch removes no cell"

# A start held when the core is reset must leave STATUS bit 3 during the reset. The build folder is over
# 3 GB, so the copy takes the larger stimulus files only when named here.
[[fault]]
patch = "tests/faults/status_held_no_reset.patch"
build = "make eco-copy"
fails = "bench"
needs = ["build/eco/copy/tests/cases/*/stim.hex"]

# RELEASE 1.3 TARGET
# An ECO of about 1% of the design
[[goal]]
figure = "cells_added"
max = 600

