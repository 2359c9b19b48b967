FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
RTL_DIR ?= rtl

# ORFS results repeat exactly only at a fixed thread count.
NUM_CORES ?= 8

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	RTL_DIR=$(abspath $(RTL_DIR))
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
