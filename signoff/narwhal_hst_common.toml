# MODES AND MACROS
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

# RELEASE 1.2 TARGETS
# Release 1.2 does the work of release 1.1 on the same outline, pins and port budgets with fewer cells
# and less power. Release 1.1 placed 79,062 cells in 1,210,283 um2; the enabled registers, the sixteen
# insert units, one tie a constant pin and buf_16 leaves carry most of the excess (run r13).
[[goal]]
figure = "placed_cells"
max = 66000

# Release 1.1: 1,210,283 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max = 1090000

# Typical corner, sustained workload; release 1.1 drew 112.3 mW, 34.6 of it in the clock tree
[[goal]]
figure = "power_mw"
max = 100

# PORT DRIVERS AND LOADS
# West and east neighbours abut the block; north signals come from across the die.
[[timing.port]]
name = "tdc_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dsp_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 60

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the next"

# PORTS WITHOUT FUNCTION
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "registers are word aligned, and no writable field lies above bit 16"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.wr_gray", "u_lane*.u_fifo.wr_bin", "u_lane*.u_fifo.rd_gray", "u_lane*.u_fifo.rd_bin", "u_lane*.drop_gray", "u_lane*.drop_count"]
reason = "Gray pointers and Gray drop counts through two-flop synchronizers; synthesis merges each Gray word's top bit with its binary count"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.entry"]
reason = "FIFO words are read only after the write pointer has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_tdc_n"]
reason = "asynchronous resets, released through two-flop synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_lane_wr.stage2"]
reason = "the lane write-side reset enters clk_core as a flush through a two-flop synchronizer"
