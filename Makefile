FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
RTL_DIR ?= rtl

# ORFS results repeat exactly only at a fixed thread count.
NUM_CORES ?= 8

ORFS_VARIANT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(NUM_CORES) RTL_DIR=$(abspath $(RTL_DIR)) FLOW_VARIANT=
ORFS = $(ORFS_VARIANT)$(FLOW_VARIANT)
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/$(FLOW_VARIANT)
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan place place-gp placed-odb check-floorplan

synth floorplan place:
	$(ORFS) $@

# Through global placement, as CI runs it
place-gp:
	$(ORFS) 3_3_place_gp

placed-odb:
	@echo $(PLACED_ODB)

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Any other ORFS target, for example flow-clean_floorplan or flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*

# TESTS
.PHONY: ci xcheck scan-shift
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh --self-test

scan-shift:
	scripts/scan_shift.sh

# ECO
# The last violations are repaired on the base variant's routed database, with the parasitics that
# sign-off extracts from that layout, and routed again as the variant eco, which sign-off judges.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/eco
PRE_ECO_OUT ?= build/signoff/pre_eco
ECO_SPEF = slow $(abspath $(PRE_ECO_OUT))/parasitics/slow_1p08V_125C.spef \
	fast $(abspath $(PRE_ECO_OUT))/parasitics/fast_1p32V_m40C.spef
.PHONY: route-base pre-eco-parasitics eco
route-base:
	$(ORFS) finish

pre-eco-parasitics: route-base
	signoff run signoff/narwhal_hst.toml -D variant=$(FLOW_VARIANT) --only parasitics -j $(NUM_CORES) --out $(PRE_ECO_OUT)

eco: pre-eco-parasitics
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_3_base.sdc
	$(ORFS_VARIANT)eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_SPEF="$(ECO_SPEF)"
	$(ORFS_VARIANT)eco do-finish do-gds

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, since with several corners loaded the fast view
# would take the slow clock-to-output delays.
VIEWS ?= build/views
.PHONY: views
views:
	$(ORFS) finish
	for corner in fast typ slow; do $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/narwhal_hst.lef $(VIEWS)/
	cp $(RESULTS)/narwhal_hst_fast.lib $(RESULTS)/narwhal_hst_typ.lib $(RESULTS)/narwhal_hst_slow.lib $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc flow/skew_schedule.csv $(VIEWS)/

# SIGN-OFF
# Rebuilds the block to GDS, runs the sign-off command and the project's own checks.
SIGNOFF_OUT ?= build/signoff/narwhal_hst
.PHONY: signoff own-checks
signoff: views
	signoff run signoff/narwhal_hst.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) -v | tee build/signoff.log
	$(MAKE) own-checks

own-checks:
	scripts/xcheck.sh --self-test
	scripts/scan_shift.sh $(SIGNOFF_OUT)/layout/final.v
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		openroad -exit -no_init -no_splash -threads 4 scripts/clock_check.tcl
