include = ["signoff/narwhal_hst.limits.toml", "signoff/power_sources.toml", "signoff/narwhal_hst_common.toml"]
name = "narwhal_hst-readback"
# Release 1.4: release 1.3's patched copy with the read-back change, written by make readback-copy
design = "build/eco/copy_readback/design.json"
# About 66,000 cells on a 3.9 mm2 die, so every tool gets four times its usual time.
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO stage puts the read-back gates onto release 1.3's final database.
[vars]
variant = "readback"

[files]
synth = "build/flow/results/ihp-sg13g2/narwhal_hst/readback/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/narwhal_hst/$variant/6_final.gds"

# FROZEN LAYOUT
# Three gates join release 1.3's final database. Its ports, pins, outline, every placed cell and the
# clock tree stay as they were.
[frozen]
start = "build/flow/results/ihp-sg13g2/narwhal_hst/sat/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# RELEASE 1.4 TARGET
# Three gates, with room for the buffers that a long cfg_run wire may need
[[goal]]
figure = "cells_added"
max = 20

# The read-back test must fail on release 1.3's RTL. The whole patch is taken back out of the copy
# after its cases are generated, so the bench runs the new cases on the old RTL.
[[fault]]
name = "readback_unchanged"
build = "make readback-copy && patch -s -R -d build/eco/copy_readback -p1 <eco/readback_reset.patch"
fails = "bench"
# The build folder is over 3 GB, so the copies take the larger stimulus files only when named here.
needs = ["build/eco/copy_readback/tests/cases/*/stim.hex"]

# A start held when the core is reset must leave STATUS bit 3 during the reset.
[[fault]]
patch = "tests/faults/status_held_no_reset.patch"
build = "make readback-copy"
fails = "bench"
needs = ["build/eco/copy_readback/tests/cases/*/stim.hex"]

# The committed abstract and timing views are the ones that make views rebuilds from the judged layout.
[[rebuilt]]
committed = "views/narwhal_hst.lef"
built = "build/views/narwhal_hst.lef"

[[rebuilt]]
committed = "views/narwhal_hst_*.lib"
built = "build/views/narwhal_hst_*.lib"
