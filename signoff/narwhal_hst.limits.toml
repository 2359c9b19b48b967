kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_tdc"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]

[[goal]]
figure = "bench_landed_msps"
min = 400

[[goal]]
figure = "bench_readout_cycles"
max = 600

# Outline at RTL freeze: 1.4:1 at 52% starting utilization, 2328.48 x 1663.20 um
[[goal]]
figure = "die_area_um2"
max = 3873000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
