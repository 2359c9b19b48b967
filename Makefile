FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
RTL_DIR ?= rtl

# ORFS results repeat exactly only at a fixed thread count.
NUM_CORES ?= 8

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	RTL_DIR=$(abspath $(RTL_DIR))

.PHONY: synth floorplan place check-floorplan

synth floorplan place:
	$(ORFS) $@

check-floorplan: place
	PLACED_ODB=$(FLOW_BUILD)/results/ihp-sg13g2/narwhal_hst/$(FLOW_VARIANT)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Any other ORFS target, for example flow-clean_floorplan or flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*
