FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = narwhal_hst
export DESIGN_NICKNAME = narwhal_hst
export PLATFORM = ihp-sg13g2

# SOURCES
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export NARWHAL_CONSTRAINTS = $(PROJECT_DIR)/constraints
# The flow leaves scan_en and scan_mode free, so that shift paths get hold repair too.
export NARWHAL_SCAN_FREE = 1

# The tree step re-reads the constraints once the tree is built, when ORFS no longer sets SDC_FILE.
export NARWHAL_SDC = $(SDC_FILE)

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Repair sees both corners, and synthesis maps against the slow corner at which setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Modules are kept whole, so that cells carry their unit's name and registers of equal function in
# different banks are never merged across the die.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Signals may use Metal1 to Metal5 and nothing above, since TopMetal1 carries the supply pins.
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by placement once global placement has spread the flops, and constant pins near
# each other then share a tie cell (flow/tie_sharing.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# The bank clock gates move to the spine and the readout leaves the column channels before the first
# repair, and long nets get repeaters after it.
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/long_wires.tcl

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_DIAMETER = 100
# The project's hook runs on both sides of the tree builder: before it, the SRAM clock pins leave the clock nets;
# after it, the skew schedule is built, the constraints are read again and timing is repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# WIRE ESTIMATES
# Every stage estimates wires with values fitted to sign-off's extraction of the routed r08 layout
# (scripts/wire_rc_fit.py), at sign-off's slow-corner capacitance. The platform's values read Metal5 at
# 0.086 fF/um where the extraction gives 0.204 (typical), and long nets, which global routing puts on
# Metal4 and Metal5, 1.45 to 2 times short, so that every repair before routing under-sized the beat
# path and the reset nets (r08). Clock wires keep the platform's values, with which the tree met its
# targets on the routed r08 layout.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# MARGINS
# Repair keeps a setup margin of 0.3 ns for what the fitted estimates still miss: the spread of single
# nets about the fit and the detours that only routing makes. Hold gets 0.12 ns, since on r03 the
# SRAM-input paths repaired to +0.05 ns read -0.03 to -0.05 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.12
# Slew and capacitance are repaired 15% inside the Liberty limits, since sign-off reads them at every
# corner from its own extraction.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_adjust.tcl
# Cells off the critical paths are downsized once the global route's repair is done, which took about
# 10,000 um2 off the tree's database in r17 (flow/route_adjust.tcl runs it).
export RECOVER_POWER = 100
# Decap cells go in before detailed routing, never with the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
